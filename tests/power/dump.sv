`timescale 1ns / 1ps

// Wraps the testbench, which itself writes no files, and dumps its activity in one window. The run
// ends with the window, because Verilator ignores $dumpoff.
module idle_ratio_dump;

  mda_top_tb bench ();

  reg [8*1024-1:0] dump_file;
  real             from_ns;
  real             to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_from_ns=%f", from_ns) &&
        $value$plusargs("dump_to_ns=%f", to_ns)) begin
      $dumpfile(dump_file);
      #(from_ns - $realtime);
      $dumpvars(0, bench.dut);
      $display("DUMP from %0.3f ns", $realtime);
      #(to_ns - $realtime);
      $dumpflush;
      $display("DUMP to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
