// March C- operation sequencer shared by the memory BIST engines.
module emap_bist_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       second_pass,  // repeat the march on port B
  output logic       busy,
  output logic       bist_en,
  output logic       access,
  output logic       write,
  output logic       read,
  output logic       data,
  output logic [7:0] addr,
  output logic       pass_b,
  output logic       finish
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    EXIT
  } state_t;

  state_t     state_q;
  logic       busy_q;
  logic       en_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_q;
  logic       pass_b_q;
  logic       last_q;
  logic       access_q;
  logic       write_q;
  logic       read_q;
  logic       data_q;
  logic [7:0] addr_q;
  logic       op_pass_b_q;

  logic       issue;
  logic       step_write;
  logic       step_descending;
  logic       step_data;
  logic       step_pair;
  logic       element_end;
  logic       element_last;
  logic       step_final;

  // CURRENT STEP
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // A read step drives the expected value on the data pins, so the compare takes it from there.
  always_comb begin
    step_pair = (element_q != 3'd0) && (element_q != 3'd5);
    step_write = (element_q == 3'd0) || second_q;
    step_descending = (element_q == 3'd3) || (element_q == 3'd4);
    if (step_write) begin
      step_data = (element_q == 3'd1) || (element_q == 3'd3);
    end else begin
      step_data = (element_q == 3'd2) || (element_q == 3'd4);
    end
    if (step_descending) begin
      element_end = (address_q == 8'h00);
    end else begin
      element_end = (address_q == 8'hFF);
    end
    element_last = (element_q == 3'd5);
    step_final = element_last && element_end && (pass_b_q || !second_pass);
  end

  assign issue = (state_q == SETTLE) || ((state_q == RUN) && !last_q);

  // CONTROL
  // Quiet cycles before and after every bist_en change, as the macro requires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      en_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ENTER;
            busy_q <= 1'b1;
          end
        end
        ENTER: begin
          state_q <= SETTLE;
          en_q <= 1'b1;
        end
        SETTLE: begin
          state_q <= RUN;
        end
        RUN: begin
          if (last_q) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          state_q <= EXIT;
          en_q <= 1'b0;
        end
        default: begin
          state_q <= IDLE;
          busy_q <= 1'b0;
        end
      endcase
    end
  end

  // ELEMENT AND ADDRESS COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= 3'd0;
      address_q <= 8'h00;
      second_q <= 1'b0;
      pass_b_q <= 1'b0;
      last_q <= 1'b0;
    end else if ((state_q == IDLE) && start) begin
      element_q <= 3'd0;
      address_q <= 8'h00;
      second_q <= 1'b0;
      pass_b_q <= 1'b0;
      last_q <= 1'b0;
    end else if (issue) begin
      last_q <= step_final;
      if (step_pair && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!element_end) begin
          if (step_descending) begin
            address_q <= address_q - 8'd1;
          end else begin
            address_q <= address_q + 8'd1;
          end
        end else if (!element_last) begin
          element_q <= element_q + 3'd1;
          if ((element_q == 3'd2) || (element_q == 3'd3)) begin
            address_q <= 8'hFF;
          end else begin
            address_q <= 8'h00;
          end
        end else begin
          element_q <= 3'd0;
          address_q <= 8'h00;
          pass_b_q <= 1'b1;
        end
      end
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      data_q <= 1'b0;
      addr_q <= 8'h00;
      op_pass_b_q <= 1'b0;
    end else begin
      access_q <= issue;
      if (issue) begin
        write_q <= step_write;
        read_q <= !step_write;
        data_q <= step_data;
        addr_q <= address_q;
        op_pass_b_q <= pass_b_q;
      end
    end
  end

  assign busy = busy_q;
  assign bist_en = en_q;
  assign access = access_q;
  assign write = write_q;
  assign read = read_q;
  assign data = data_q;
  assign addr = addr_q;
  assign pass_b = op_pass_b_q;
  assign finish = (state_q == EXIT);

endmodule
