// SPI slave of the register port, with a level handshake into the core clock.

module sfr_spi (
  input  wire        clk_spi,
  input  wire        rst_spi_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        clk_core,
  input  wire        rst_core_n,
  output reg         reg_req,
  output reg         reg_write,
  output reg  [6:0]  reg_addr,
  output reg  [15:0] reg_wdata,
  input  wire        reg_done,
  input  wire [15:0] reg_rdata
);

  localparam [5:0] LAST_COMMAND_BIT = 6'd7;
  localparam [5:0] READ_REQUEST     = 6'd8;
  localparam [5:0] FIRST_DATA_BIT   = 6'd16;
  localparam [5:0] WRITE_REQUEST    = 6'd32;
  localparam [5:0] FIRST_STATUS_BIT = 6'd40;
  localparam [5:0] FRAME_END        = 6'd48;
  localparam [7:0] STATUS_DONE      = 8'hA5;

  wire request_core;
  wire ack_spi;

  reg        request;        // clk_spi, level
  reg        ack;            // clk_core, level
  reg [15:0] read_data;      // clk_core, stable while ack is high

  // SPI SIDE
  reg [5:0]  bit_count;
  reg [7:0]  command;
  reg [15:0] write_data;
  reg [15:0] miso_shift;
  reg        read_loaded;

  always @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      bit_count <= 6'd0;
    end else if (bit_count != FRAME_END) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Command and write data have no reset: CS_N high would clear them in the same instant as the request,
  // and the core could then capture a half-cleared word. Both are fully shifted in before the request rises.
  always @(posedge clk_spi) begin
    if (bit_count <= LAST_COMMAND_BIT) begin
      command <= {command[6:0], spi_mosi};
    end
  end

  always @(posedge clk_spi) begin
    if (bit_count >= FIRST_DATA_BIT && bit_count < WRITE_REQUEST) begin
      write_data <= {write_data[14:0], spi_mosi};
    end
  end

  // Request: reads after the command, writes after the data
  always @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      request <= 1'b0;
    end else if (bit_count == READ_REQUEST && command[7]) begin
      request <= 1'b1;
    end else if (bit_count == WRITE_REQUEST && !command[7]) begin
      request <= 1'b1;
    end
  end

  sfr_sync u_ack_sync (
    .clk(clk_spi),
    .rst_n(rst_spi_n),
    .d(ack),
    .q(ack_spi)
  );

  wire       access_done;
  wire [7:0] status;

  assign access_done = command[7] ? read_loaded : ack_spi;
  assign status = access_done ? STATUS_DONE : 8'h00;

  // MISO shift: read data at cycle 16 only with the acknowledge seen, status at cycle 40, zeros elsewhere
  always @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      miso_shift <= 16'd0;
      read_loaded <= 1'b0;
    end else if (bit_count == FIRST_DATA_BIT) begin
      if (command[7] && ack_spi) begin
        miso_shift <= read_data;
        read_loaded <= 1'b1;
      end else begin
        miso_shift <= 16'd0;
      end
    end else if (bit_count == FIRST_STATUS_BIT) begin
      miso_shift <= {status, 8'h00};
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

  // CORE SIDE
  sfr_sync u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_core)
  );

  reg [1:0] warmup;
  reg       armed;
  reg       busy;

  // The synchronizer reads low for two cycles after reset, so the request counts as seen low only after that.
  // A request already high when the core reset ends is then never served.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      warmup <= 2'b00;
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 7'd0;
      reg_wdata <= 16'd0;
      read_data <= 16'd0;
    end else begin
      warmup <= {warmup[0], 1'b1};
      reg_req <= 1'b0;
      if (!request_core) begin
        ack <= 1'b0;
        busy <= 1'b0;
        if (warmup[1]) begin
          armed <= 1'b1;
        end
      end else if (armed && !busy) begin
        armed <= 1'b0;
        busy <= 1'b1;
        reg_req <= 1'b1;
        reg_write <= ~command[7];
        reg_addr <= command[6:0];
        reg_wdata <= write_data;
      end else if (busy && reg_done) begin
        busy <= 1'b0;
        ack <= 1'b1;
        read_data <= reg_rdata;
      end
    end
  end

endmodule
