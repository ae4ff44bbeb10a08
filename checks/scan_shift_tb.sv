// Shifts a pattern through every scan chain of the netlist and checks each chain's length.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 192;
  localparam real PERIOD = 40.0;

  // PINS
  logic            clk_core;
  logic            rst_n;
  logic [3:0][7:0] rxd;
  logic [3:0]      rxk;
  wire  [3:0][7:0] txd;
  wire  [3:0]      txk;
  wire             clk_port;
  wire             spi_miso;

  yreka_sfr dut (
    .link0_txd_o(txd[0]),
    .link0_txk_o(txk[0]),
    .link0_rxd_i(rxd[0]),
    .link0_rxk_i(rxk[0]),
    .link1_txd_o(txd[1]),
    .link1_txk_o(txk[1]),
    .link1_rxd_i(rxd[1]),
    .link1_rxk_i(rxk[1]),
    .link2_txd_o(txd[2]),
    .link2_txk_o(txk[2]),
    .link2_rxd_i(rxd[2]),
    .link2_rxk_i(rxk[2]),
    .link3_txd_o(txd[3]),
    .link3_txk_o(txk[3]),
    .link3_rxd_i(rxd[3]),
    .link3_rxk_i(rxk[3]),
    .clk_core_i(clk_core),
    .clk_port_o(clk_port),
    .rst_n_i(rst_n),
    .spi_sck_i(1'b0),
    .spi_cs_n_i(1'b1),
    .spi_mosi_i(1'b0),
    .spi_miso_o(spi_miso),
    .test_mode_i(1'b1),
    .scan_en_i(1'b1)
  );

  // CHAIN LIST
  int    length [CHAINS];
  int    longest;
  string chain_file;

  task automatic read_chains();
    int    fd;
    int    found;
    int    index;
    int    chain_length;
    int    count;
    string line;
    string input_name;
    string output_name;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan shift: no +chains=FILE given");
    fd = $fopen(chain_file, "r");
    if (fd == 0)
      $fatal(1, "scan shift: cannot read %s", chain_file);
    count = 0;
    longest = 0;
    while ($fgets(line, fd)) begin
      if (line.len() < 6 || line.substr(0, 5) != "chain ")
        continue;
      found = $sscanf(line, "chain %d in %s out %s length %d", index, input_name, output_name, chain_length);
      if (found != 4)
        $fatal(1, "scan shift: cannot parse chain line '%s'", line);
      if (index < 0 || index >= CHAINS || seen[index])
        $fatal(1, "scan shift: chain %0d is out of range or listed twice", index);
      length[index] = chain_length;
      if (input_name != $sformatf("link%0d_rxd_i[%0d]", index / 4, index % 4) ||
          output_name != $sformatf("link%0d_txd_o[%0d]", index / 4, index % 4))
        $fatal(1, "scan shift: chain %0d runs from %s to %s, not on its link pads", index, input_name, output_name);
      if (length[index] < 1)
        $fatal(1, "scan shift: chain %0d has length %0d", index, length[index]);
      seen[index] = 1;
      longest = length[index] > longest ? length[index] : longest;
      count++;
    end
    $fclose(fd);
    if (count != CHAINS)
      $fatal(1, "scan shift: %0d chains listed in %s, expected %0d", count, chain_file, CHAINS);
  endtask

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  // SHIFT
  // Bit k is driven before the (k + 1)th rising edge and must show at the chain's output
  // after exactly k + length edges. Unknowns follow the pattern, so a short chain shows X.
  bit pattern [CHAINS][PATTERN];
  int edges;
  int errors;
  int checked [CHAINS];

  initial begin
    read_chains();
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < PATTERN; k++)
        pattern[c][k] = $urandom_range(1, 0);

    rxd = '0;
    rxk = '0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_core);

    errors = 0;
    edges = 0;
    while (edges < longest + PATTERN) begin
      #(PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++)
        rxd[c / 4][c % 4] = edges < PATTERN ? pattern[c][edges] : 1'bx;
      @(posedge clk_core);
      edges++;
    end
  end

  always @(negedge clk_core) begin : compare
    int k;
    logic seen_bit;
    if (edges > 0)
      for (int c = 0; c < CHAINS; c++) begin
        k = edges - length[c];
        seen_bit = txd[c / 4][c % 4];
        if (k >= 0 && k < PATTERN) begin
          if (seen_bit !== pattern[c][k]) begin
            errors++;
            if (errors <= 20)
              $error("scan shift: chain %0d, bit %0d: %b after %0d edges, expected %b",
                     c, k, seen_bit, edges, pattern[c][k]);
          end
          checked[c]++;
        end
      end
  end

  // VERDICT
  initial begin
    wait (edges > 0);
    wait (edges == longest + PATTERN);
    @(negedge clk_core);
    #1;
    for (int c = 0; c < CHAINS; c++)
      if (checked[c] != PATTERN) begin
        errors++;
        $error("scan shift: chain %0d had %0d of %0d bits checked", c, checked[c], PATTERN);
      end
    if (errors != 0)
      $fatal(1, "scan shift: %0d errors", errors);
    for (int c = 0; c < CHAINS; c++)
      $display("chain %2d  length %4d  %0d bits through", c, length[c], checked[c]);
    $display("scan shift: %0d chains, %0d bits each, passed", CHAINS, PATTERN);
    $finish;
  end

endmodule
