// Checks in four states that every output of the chip is 0 or 1 from shortly after reset on.

`timescale 1ns/1ps

module reset_outputs_tb;

  localparam real PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 16;      // the core leaves reset within 4 cycles, the ports within 8
  localparam int CHECK_CYCLES = 2000;

  // PINS
  logic            clk_core;
  logic            rst_n;
  wire  [3:0][7:0] txd;
  wire  [3:0]      txk;
  wire             clk_port;
  wire             spi_miso;

  yreka_sfr dut (
    .link0_txd_o(txd[0]),
    .link0_txk_o(txk[0]),
    .link0_rxd_i(8'h00),
    .link0_rxk_i(1'b1),
    .link1_txd_o(txd[1]),
    .link1_txk_o(txk[1]),
    .link1_rxd_i(8'h00),
    .link1_rxk_i(1'b1),
    .link2_txd_o(txd[2]),
    .link2_txk_o(txk[2]),
    .link2_rxd_i(8'h00),
    .link2_rxk_i(1'b1),
    .link3_txd_o(txd[3]),
    .link3_txk_o(txk[3]),
    .link3_rxd_i(8'h00),
    .link3_rxk_i(1'b1),
    .clk_core_i(clk_core),
    .clk_port_o(clk_port),
    .rst_n_i(rst_n),
    .spi_sck_i(1'b0),
    .spi_cs_n_i(1'b1),
    .spi_mosi_i(1'b0),
    .spi_miso_o(spi_miso),
    .test_mode_i(1'b0),
    .scan_en_i(1'b0)
  );

  // RESET AND CLOCK
  // Both start low, the clock runs through a reset of the minimum length, and the reset rises
  // between clock edges.
  initial begin
    clk_core = 1'b0;
    rst_n = 1'b0;
    #(PERIOD);
    fork
      forever #(PERIOD / 2.0) clk_core = ~clk_core;
      begin
        #(100.0 + PERIOD / 4.0);
        rst_n = 1'b1;
      end
    join_none
  end

  // CHECK
  int unsigned samples;
  int unsigned errors;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("reset outputs: %s is %b at %0.1f ns", name, value, $realtime);
    end
  endtask

  initial begin
    samples = 0;
    errors = 0;
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    repeat (2 * CHECK_CYCLES) begin
      @(clk_core);
      #(PERIOD / 4.0);
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 8; b++)
          check($sformatf("link%0d_txd_o[%0d]", p, b), txd[p][b]);
        check($sformatf("link%0d_txk_o", p), txk[p]);
      end
      check("clk_port_o", clk_port);
      check("spi_miso_o", spi_miso);
      samples++;
    end
    if (errors != 0)
      $fatal(1, "reset outputs: %0d unknown output values in %0d samples", errors, samples);
    $display("reset outputs: 38 outputs known in %0d samples over %0d cycles after reset, passed", samples, CHECK_CYCLES);
    $finish;
  end

endmodule
