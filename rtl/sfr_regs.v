// Register file of the SPI port: configuration, status, table and quarantine access, counter clears.

module sfr_regs #(
  parameter TOKEN_BUCKETS = 4
) (
  input  wire                         clk_core,
  input  wire                         rst_core_n,
  input  wire                         reg_req,
  input  wire                         reg_write,
  input  wire [6:0]                   reg_addr,
  input  wire [15:0]                  reg_wdata,
  output reg                          reg_done,
  output reg  [15:0]                  reg_rdata,
  output reg  [3:0]                   port_in_service,
  output reg  [3:0]                   police_en,
  output reg  [63:0]                  rate,
  output reg  [31:0]                  depth,
  output reg  [63:0]                  max_len,
  output reg  [4*TOKEN_BUCKETS*9-1:0] bucket_src,
  output reg  [4*TOKEN_BUCKETS-1:0]   bucket_write,
  output reg  [1:0]                   inject_buffer,
  output reg  [1:0]                   inject_table,
  output reg                          bist_start,
  output reg  [3:0]                   quarantine_write,
  output reg                          quarantine_value,
  output reg  [7:0]                   quarantine_source,
  output reg                          table_req,
  output reg                          table_write,
  output reg  [7:0]                   table_addr,
  output reg  [3:0]                   table_wdata,
  output reg  [13:0]                  counter_clear,
  input  wire                         inject_buffer_done,
  input  wire                         inject_table_done,
  input  wire                         table_done,
  input  wire [9:0]                   table_rdata,
  input  wire [3:0]                   link_up,
  input  wire [3:0]                   waiting_link,
  input  wire                         queues_empty,
  input  wire                         no_open_packets,
  input  wire                         bist_running,
  input  wire [8:0]                   bist_done,
  input  wire [8:0]                   bist_fail,
  input  wire [3:0]                   quarantine_bit,
  input  wire [3:0]                   quarantine_any,
  input  wire [63:0]                  errors,
  input  wire [63:0]                  drops,
  input  wire [15:0]                  table_ecc,
  input  wire [15:0]                  buffer_ecc,
  input  wire [15:0]                  bist_drops
);

  localparam TB = TOKEN_BUCKETS;

  // ADDRESSES
  localparam [6:0] ADDR_ID           = 7'h00;
  localparam [6:0] ADDR_STATUS       = 7'h01;
  localparam [6:0] ADDR_CONTROL      = 7'h02;
  localparam [6:0] ADDR_BIST_CONTROL = 7'h03;
  localparam [6:0] ADDR_BIST_STATUS  = 7'h04;
  localparam [6:0] ADDR_BIST_FAIL    = 7'h05;
  localparam [6:0] ADDR_TABLE_ADDR   = 7'h06;
  localparam [6:0] ADDR_TABLE_DATA   = 7'h07;
  localparam [6:0] ADDR_TABLE_ECC    = 7'h08;
  localparam [6:0] ADDR_BUFFER_ECC   = 7'h09;
  localparam [6:0] ADDR_ERR_INJECT   = 7'h0A;
  localparam [6:0] ADDR_BIST_DROPS   = 7'h0B;

  localparam [2:0] PORT_STATUS     = 3'd0;
  localparam [2:0] PORT_CONFIG     = 3'd1;
  localparam [2:0] PORT_RATE       = 3'd2;
  localparam [2:0] PORT_DEPTH      = 3'd3;
  localparam [2:0] PORT_MAX_LEN    = 3'd4;
  localparam [2:0] PORT_ERRORS     = 3'd5;
  localparam [2:0] PORT_DROPS      = 3'd6;
  localparam [2:0] PORT_QUARANTINE = 3'd7;

  localparam [15:0] CHIP_ID       = 16'h5346;
  localparam [5:0]  TABLE_TIMEOUT = 6'd63;

  // ACCESS REGISTERS
  reg        decode;
  reg        table_wait;
  reg [5:0]  table_timer;
  reg        access_write;
  reg [6:0]  access_addr;
  reg [15:0] access_wdata;

  reg        bist_refused;
  reg [7:0]  quarantine_select [0:3];

  // DECODE
  wire       port_space;
  wire [1:0] port_index;
  wire [2:0] port_register;
  wire       bucket_space;
  wire [1:0] bucket_port;
  wire [2:0] bucket_index;
  wire       table_access;
  wire       bist_allowed;

  assign port_space = (access_addr[6:4] == 3'b001) || (access_addr[6:4] == 3'b010);
  assign port_index = {access_addr[5], access_addr[3]};
  assign port_register = access_addr[2:0];
  assign bucket_space = (access_addr[6:5] == 2'b10);
  assign bucket_port = access_addr[4:3];
  assign bucket_index = access_addr[2:0];
  assign table_access = (access_addr == ADDR_TABLE_DATA);
  assign bist_allowed = (port_in_service == 4'd0) && no_open_packets && queues_empty && !bist_running;

  // READ MULTIPLEXER
  reg [15:0] read_value;
  integer    p;
  integer    k;

  always @* begin
    read_value = 16'd0;
    case (access_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_STATUS: read_value = {3'b000, 1'b1, |quarantine_any, no_open_packets, queues_empty, bist_running, port_in_service, link_up};
      ADDR_CONTROL: read_value = {12'd0, port_in_service};
      ADDR_BIST_STATUS: read_value = {bist_running, bist_refused, 5'd0, bist_done};
      ADDR_BIST_FAIL: read_value = {7'd0, bist_fail};
      ADDR_TABLE_ADDR: read_value = {8'd0, table_addr};
      ADDR_TABLE_ECC: read_value = table_ecc;
      ADDR_BUFFER_ECC: read_value = buffer_ecc;
      ADDR_ERR_INJECT: read_value = {12'd0, inject_table, inject_buffer};
      ADDR_BIST_DROPS: read_value = bist_drops;
      default: read_value = 16'd0;
    endcase
    for (p = 0; p < 4; p = p + 1) begin
      if (port_space && port_index == p[1:0]) begin
        case (port_register)
          PORT_STATUS: read_value = {12'd0, police_en[p], waiting_link[p], port_in_service[p], link_up[p]};
          PORT_CONFIG: read_value = {15'd0, police_en[p]};
          PORT_RATE: read_value = rate[16*p +: 16];
          PORT_DEPTH: read_value = {8'd0, depth[8*p +: 8]};
          PORT_MAX_LEN: read_value = max_len[16*p +: 16];
          PORT_ERRORS: read_value = errors[16*p +: 16];
          PORT_DROPS: read_value = drops[16*p +: 16];
          default: read_value = {quarantine_bit[p], quarantine_any[p], 6'd0, quarantine_select[p]};
        endcase
      end
      for (k = 0; k < TB; k = k + 1) begin
        if (bucket_space && bucket_port == p[1:0] && bucket_index == k[2:0]) begin
          read_value = {7'd0, bucket_src[(p*TB+k)*9 +: 9]};
        end
      end
    end
  end

  // ACCESS SEQUENCE
  // A request is latched, decoded and answered in the next cycle. A table access waits for the route unit, and
  // is dropped unanswered after a time-out so that the SPI port reports it as not done.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decode <= 1'b0;
      table_wait <= 1'b0;
      table_timer <= 6'd0;
      access_write <= 1'b0;
      access_addr <= 7'd0;
      access_wdata <= 16'd0;
      reg_done <= 1'b0;
      reg_rdata <= 16'd0;
      table_req <= 1'b0;
      table_write <= 1'b0;
      table_wdata <= 4'd0;
    end else begin
      reg_done <= 1'b0;
      table_req <= 1'b0;
      if (reg_req && !decode && !table_wait) begin
        decode <= 1'b1;
        access_write <= reg_write;
        access_addr <= reg_addr;
        access_wdata <= reg_wdata;
      end

      if (decode) begin
        decode <= 1'b0;
        if (table_access) begin
          // The table macro belongs to BIST while it runs, so the access is not done
          if (!bist_running) begin
            table_req <= 1'b1;
            table_write <= access_write;
            table_wdata <= access_wdata[3:0];
            table_wait <= 1'b1;
            table_timer <= 6'd0;
          end
        end else begin
          reg_done <= 1'b1;
          reg_rdata <= access_write ? 16'd0 : read_value;
        end
      end

      if (table_wait) begin
        table_timer <= table_timer + 6'd1;
        if (table_done) begin
          table_wait <= 1'b0;
          reg_done <= 1'b1;
          reg_rdata <= access_write ? 16'd0 : {6'd0, table_rdata};
        end else if (table_timer == TABLE_TIMEOUT) begin
          table_wait <= 1'b0;
        end
      end
    end
  end

  // WRITES
  wire write_now;

  assign write_now = decode && access_write;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_in_service <= 4'hF;
      table_addr <= 8'd0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
      counter_clear <= 14'd0;
    end else begin
      bist_start <= 1'b0;
      counter_clear <= 14'd0;
      if (write_now) begin
        case (access_addr)
          ADDR_CONTROL: port_in_service <= access_wdata[3:0];
          ADDR_TABLE_ADDR: table_addr <= access_wdata[7:0];
          ADDR_TABLE_ECC: counter_clear[8] <= 1'b1;
          ADDR_BUFFER_ECC: counter_clear[9] <= 1'b1;
          ADDR_BIST_DROPS: counter_clear[10] <= 1'b1;
          ADDR_BIST_CONTROL: begin
            if (access_wdata[0]) begin
              bist_start <= bist_allowed;
              bist_refused <= ~bist_allowed;
            end
          end
          default: begin
          end
        endcase
        for (p = 0; p < 4; p = p + 1) begin
          if (port_space && port_index == p[1:0] && port_register == PORT_ERRORS) begin
            counter_clear[p] <= 1'b1;
          end
          if (port_space && port_index == p[1:0] && port_register == PORT_DROPS) begin
            counter_clear[4+p] <= 1'b1;
          end
        end
      end
    end
  end

  // Error injection levels: a write sets them, the unit that used them clears them
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      inject_buffer <= 2'b00;
      inject_table <= 2'b00;
    end else if (write_now && access_addr == ADDR_ERR_INJECT) begin
      inject_buffer <= access_wdata[1:0];
      inject_table <= access_wdata[3:2];
    end else begin
      if (inject_buffer_done) begin
        inject_buffer <= 2'b00;
      end
      if (inject_table_done) begin
        inject_table <= 2'b00;
      end
    end
  end

  // PORT REGISTERS
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      police_en <= 4'd0;
      rate <= {4{16'd1}};
      depth <= {4{8'd8}};
      max_len <= {4{16'd256}};
      quarantine_write <= 4'd0;
      quarantine_value <= 1'b0;
      quarantine_source <= 8'd0;
      quarantine_select[0] <= 8'd0;
      quarantine_select[1] <= 8'd0;
      quarantine_select[2] <= 8'd0;
      quarantine_select[3] <= 8'd0;
    end else begin
      quarantine_write <= 4'd0;
      for (p = 0; p < 4; p = p + 1) begin
        if (write_now && port_space && port_index == p[1:0]) begin
          case (port_register)
            PORT_CONFIG: police_en[p] <= access_wdata[0];
            PORT_RATE: rate[16*p +: 16] <= access_wdata;
            PORT_DEPTH: depth[8*p +: 8] <= access_wdata[7:0];
            PORT_MAX_LEN: max_len[16*p +: 16] <= access_wdata;
            PORT_QUARANTINE: begin
              quarantine_write[p] <= 1'b1;
              quarantine_value <= access_wdata[15];
              quarantine_source <= access_wdata[7:0];
              quarantine_select[p] <= access_wdata[7:0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // BUCKET SOURCES
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bucket_src <= {(4*TB*9){1'b0}};
      bucket_write <= {(4*TB){1'b0}};
    end else begin
      bucket_write <= {(4*TB){1'b0}};
      for (p = 0; p < 4; p = p + 1) begin
        for (k = 0; k < TB; k = k + 1) begin
          if (write_now && bucket_space && bucket_port == p[1:0] && bucket_index == k[2:0]) begin
            bucket_src[(p*TB+k)*9 +: 9] <= access_wdata[8:0];
            bucket_write[p*TB+k] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
