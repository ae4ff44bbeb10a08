// Port clock divider, test clock muxes and reset synchronizers.

module sfr_clkrst (
  input  wire clk_core,
  input  wire rst_n,
  input  wire test_mode,
  input  wire spi_sck,
  input  wire spi_cs_n,
  output wire clk_port,
  output wire port_phase,
  output wire clk_spi,
  output wire rst_core_n,
  output wire rst_port_n,
  output wire port_ready,
  output wire rst_spi_n
);

  // CORE RESET
  sfr_rst_sync u_core_rst_sync (
    .clk(clk_core),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  // PORT CLOCK DIVIDER
  reg port_divider;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_divider <= 1'b0;
    end else begin
      port_divider <= ~port_divider;
    end
  end

  // The core reads the port clock phase from its own copy, so that no core logic loads the clock source flop
  reg port_phase_copy;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_phase_copy <= 1'b0;
    end else begin
      port_phase_copy <= ~port_phase_copy;
    end
  end

  assign port_phase = port_phase_copy;

  // The port clock is generated on this mux output, so the divider flop itself carries no clock definition
  sfr_clkmux u_port_clkmux (
    .clk0(port_divider),
    .clk1(clk_core),
    .select(test_mode),
    .clk(clk_port)
  );

  // PORT RESET
  sfr_rst_sync u_port_rst_sync (
    .clk(clk_port),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_port_n)
  );

  // The divider starts with the core, so the port reset synchronizer releases three core cycles later.
  // Links start after eight, without sampling the reset net as data.
  reg [3:0] port_ready_count;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_ready_count <= 4'd0;
    end else if (!port_ready_count[3]) begin
      port_ready_count <= port_ready_count + 4'd1;
    end
  end

  assign port_ready = port_ready_count[3];

  // SPI CLOCK AND RESET
  sfr_clkmux u_spi_clkmux (
    .clk0(spi_sck),
    .clk1(clk_core),
    .select(test_mode),
    .clk(clk_spi)
  );

  // The SPI domain is held in reset between frames, while spi_sck is stopped. rst_n_i clears the release flag and
  // CS_N high sets it, so after rst_n_i the SPI logic waits for the next frame and ignores the rest of one that the
  // reset cut. Both act on the flag's asynchronous pins, and its clock only holds it, since Q feeds D. In test mode
  // the set is held off, so that CS_N reaches no flop pin there.
  wire spi_deselect_seen;        // CS_N high since rst_n_i
  wire spi_deselect_n;
  wire spi_frame_rst_n;

  assign spi_deselect_n = ~(spi_cs_n & ~test_mode);

  sg13g2_sdfbbp_1 u_spi_release (
    .CLK(clk_spi),
    .D(spi_deselect_seen),
    .SCD(1'b0),             // the scan stage joins SCD and SCE to a chain
    .SCE(1'b0),
    .SET_B(spi_deselect_n),
    .RESET_B(rst_n),
    .Q(spi_deselect_seen),
    .Q_N()
  );

  assign spi_frame_rst_n = rst_n & spi_deselect_seen & ~spi_cs_n;

  // A kept cell, so that test mode blocks CS_N from the SPI reset in timing as well as in function
  sg13g2_mux2_1 u_spi_reset_mux (
    .A0(spi_frame_rst_n),
    .A1(rst_n),
    .S(test_mode),
    .X(rst_spi_n)
  );

endmodule
