// Switching activity of the design between two times given as plusargs; the run ends with the window.
module activity_window;
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("activity_file=%s", file_name) && $value$plusargs("activity_from_ns=%f", from_ns)
        && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(from_ns * 1ns);
      $dumpfile(file_name);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $display("FIGURE activity_end_ns %0d", longint'($time));
      $finish;
    end
  end
endmodule
