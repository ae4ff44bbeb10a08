`timescale 1ns/1ps

module bist_timed_sdf;

  string sdf;
  string standin;
  string delays;

  // ANNOTATION
  initial begin
    if (!$value$plusargs("sdf=%s", sdf) || !$value$plusargs("standin_sdf=%s", standin)) begin
      $display("BENCH ERROR: +sdf= and +standin_sdf= must name the delay files");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("delays=%s", delays))
      delays = "MAXIMUM";
    $display("SDF %s, %s delays, on yreka_sfr_tb.dut", sdf, delays);
    $sdf_annotate(sdf, yreka_sfr_tb.dut, , , delays);
    $display("SDF %s, %s delays, on yreka_sfr_tb.dut: macro stand-ins", standin, delays);
    $sdf_annotate(standin, yreka_sfr_tb.dut, , , delays);
  end

  // RESET WINDOWS
  // rst_n_i is asserted at any phase of the clock and released into the synchronizers. Checks that
  // fire from power-up to the first release, or from an assertion to one core period after its
  // release, belong to registers held in reset or to the synchronizers' first stages, so the verdict
  // counts them apart.
  realtime window_start = 0.0;
  bit      released = 1'b0;

  always @(negedge yreka_sfr_tb.rst_n)
    if (released)
      window_start = $realtime;

  always @(posedge yreka_sfr_tb.rst_n)
    if ($realtime > 0.0) begin
      $display("reset window %0.3f ns to %0.3f ns", window_start, $realtime + yreka_sfr_tb.period_ns);
      released = 1'b1;
    end

endmodule
