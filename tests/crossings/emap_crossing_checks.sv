`timescale 1ns / 1ps

module emap_crossing_checks #(
  parameter realtime BOUND = 7.2727   // one clk period, the bound of both crossings
) (
  // MBIST STATUS OF THE TEST CONTROLLER
  input logic        clk,
  input logic        core_rst_n,
  input logic        bist_busy,
  input logic [12:0] bist_done,
  input logic [12:0] bist_fail,

  // SETTINGS LOOP
  input logic        presetn,
  input logic        apb_rst_n,
  input logic [28:0] set_data,
  input logic        request_meta,     // first stage of the core's request synchronizer
  input logic        request_seen,     // its second stage
  input logic        set_ack
);

  int violations = 0;
  int result_violations = 0;
  int settings_violations = 0;
  int busy_rises = 0;
  int busy_falls = 0;
  int result_changes = 0;
  int captures = 0;
  int captures_in_presetn = 0;

  // The first ten of each kind are printed.
  function automatic void violation(bit settings, string message);
    int count;
    violations++;
    if (settings) begin
      settings_violations++;
      count = settings_violations;
    end else begin
      result_violations++;
      count = result_violations;
    end
    if (count <= 10) begin
      $display("crossings: violation at %0t ps: %s", $time, message);
    end
  endfunction

  // RESULTS AGAINST BUSY
  // The TAP takes busy, done and fail through one synchronizer, so a result bit may change only while busy is high
  // and more than one crossing bound away from both of its edges. A core reset may clear them at any time.
  realtime busy_rise_time = -1.0e9;
  realtime busy_fall_time = -1.0e9;
  realtime result_change_time = -1.0e9;

  always @(bist_done or bist_fail) begin
    if (core_rst_n === 1'b1) begin
      result_changes++;
      if (bist_busy === 1'b0 && busy_fall_time == $realtime) begin
        violation(0, $sformatf("done or fail changed 0.000 ns before busy fell (done %h fail %h)", bist_done,
                               bist_fail));
      end else if (bist_busy !== 1'b1) begin
        violation(0, $sformatf("done or fail changed while busy is %b (done %h fail %h)", bist_busy, bist_done,
                               bist_fail));
      end else if ($realtime - busy_rise_time <= BOUND) begin
        violation(0, $sformatf("done or fail changed %0.3f ns after busy rose", $realtime - busy_rise_time));
      end
      result_change_time = $realtime;
    end
  end

  always @(bist_busy) begin
    if (bist_busy === 1'b1) begin
      busy_rise_time = $realtime;
      busy_rises++;
    end else if (bist_busy === 1'b0 && core_rst_n === 1'b1) begin
      busy_fall_time = $realtime;
      busy_falls++;
      if ($realtime - result_change_time <= BOUND) begin
        violation(0, $sformatf("done or fail changed %0.3f ns before busy fell", $realtime - result_change_time));
      end
    end
  end

  // SETTINGS WORD AGAINST THE CORE'S CAPTURE
  // The window opens at the clk edge at which the request reaches the second synchronizer stage while the core
  // waits, and closes at the next edge, which captures the word. The values read at an edge are those before it.
  realtime data_change_time = -1.0e9;
  realtime window_open_time;
  bit window_open = 0;
  bit window_presetn = 0;

  always @(set_data) begin
    data_change_time = $realtime;
  end

  always @(negedge presetn or negedge apb_rst_n) begin
    if (window_open) begin
      window_presetn = 1;
    end
  end

  always @(negedge core_rst_n) begin
    window_open = 0;
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b1) begin
      if (window_open && request_seen === 1'b1 && set_ack === 1'b1) begin
        captures++;
        if (window_presetn) begin
          captures_in_presetn++;
        end
        if (data_change_time >= window_open_time) begin
          violation(1, $sformatf("settings word changed %0.3f ns after the request reached the core, %0.3f ns %s%s",
                                 data_change_time - window_open_time, $realtime - data_change_time,
                                 "before the capture", window_presetn ? ", with presetn asserted" : ""));
        end
        window_open = 0;
      end else if (window_open && request_seen !== 1'b1) begin
        window_open = 0;
      end
      if (request_meta === 1'b1 && request_seen === 1'b0) begin
        window_open = 1;
        window_open_time = $realtime;
        window_presetn = (presetn !== 1'b1 || apb_rst_n !== 1'b1);
      end
    end
  end

  function automatic void summary();
    $display("crossings: busy rose %0d and fell %0d times, done or fail changed %0d times, %0d violations",
             busy_rises, busy_falls, result_changes, result_violations);
    $display("crossings: %0d settings captures, %0d of them with presetn in the window, %0d violations", captures,
             captures_in_presetn, settings_violations);
  endfunction

endmodule
