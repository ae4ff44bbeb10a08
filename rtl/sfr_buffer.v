// Shared packet buffer: slot schedule, access registers, four banks, bank select and syndrome.

module sfr_buffer (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,
  output wire [2:0]   slot,
  input  wire         func_hold,
  input  wire         write_enable,     // with slot 2p: write receive port p's staged word
  input  wire [11:0]  write_address,    // {page, word}
  input  wire [171:0] write_words,      // 43 bits per receive port: {inverted check bits, data}
  input  wire         read_enable,      // with slot 2q+1: read for transmit port q
  input  wire [11:0]  read_address,
  input  wire [1:0]   inject,
  output reg          inject_done,
  output reg          read_valid,
  output reg  [1:0]   read_port,
  output reg  [35:0]  read_data,
  output reg  [5:0]   read_syndrome,
  output reg          read_parity,
  input  wire [7:0]   bist_en,
  input  wire [7:0]   bist_men,
  input  wire [7:0]   bist_wen,
  input  wire [7:0]   bist_ren,
  input  wire [9:0]   bist_addr,
  input  wire [31:0]  bist_din,
  output wire [127:0] bank_dout_lo,
  output wire [63:0]  bank_dout_hi
);

  // SLOT COUNTER
  reg [2:0] slot_count;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  assign slot = slot_count;

  // WRITE DATA AND ERROR INJECTION
  wire [1:0]  write_port;
  reg  [42:0] write_word;
  wire [42:0] write_flip;

  assign write_port = slot_count[2:1];

  always @(*) begin
    case (write_port)
      2'd0: write_word = write_words[42:0];
      2'd1: write_word = write_words[85:43];
      2'd2: write_word = write_words[128:86];
      default: write_word = write_words[171:129];
    endcase
  end

  assign write_flip = {41'd0, inject};

  // ACCESS REGISTERS
  reg [3:0]  access_men;
  reg        access_wen;
  reg        access_ren;
  reg [9:0]  access_row;
  reg [42:0] access_din;
  reg        access_read;
  reg [1:0]  access_bank;
  reg [1:0]  access_port;

  wire [11:0] access_address;
  wire        access_any;

  assign access_address = write_enable ? write_address : read_address;
  assign access_any = write_enable | read_enable;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_men <= 4'd0;
      access_wen <= 1'b0;
      access_ren <= 1'b0;
      access_row <= 10'd0;
      access_din <= 43'd0;
      access_read <= 1'b0;
      access_bank <= 2'd0;
      access_port <= 2'd0;
      inject_done <= 1'b0;
    end else begin
      access_men <= access_any ? (4'b0001 << access_address[5:4]) : 4'b0000;
      access_wen <= write_enable;
      access_ren <= read_enable;
      access_row <= {access_address[11:6], access_address[3:0]};
      access_read <= read_enable;
      access_bank <= access_address[5:4];
      access_port <= slot_count[2:1];
      inject_done <= write_enable & (inject != 2'b00);
      if (write_enable) begin
        access_din <= write_word ^ write_flip;
      end
    end
  end

  // BANKS
  // The functional enables stay low while the BIST owns the macros and one cycle either side of it
  wire [3:0]   bank_men;
  wire         bank_wen;
  wire         bank_ren;
  wire [171:0] bank_dout;

  reg  [1:0]   macro_bank;
  reg          macro_read;

  assign bank_men = access_men & {4{~func_hold}};
  assign bank_wen = access_wen & ~func_hold;
  assign bank_ren = access_ren & ~func_hold;

  sfr_bank u_bank0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .men(bank_men[0]),
    .wen(bank_wen),
    .ren(bank_ren),
    .addr(access_row),
    .din(access_din),
    .capture_enable(macro_read & (macro_bank == 2'd0)),
    .dout(bank_dout[42:0]),
    .macro_dout_lo(bank_dout_lo[31:0]),
    .macro_dout_hi(bank_dout_hi[15:0]),
    .bist_en_lo(bist_en[0]),
    .bist_men_lo(bist_men[0]),
    .bist_wen_lo(bist_wen[0]),
    .bist_ren_lo(bist_ren[0]),
    .bist_en_hi(bist_en[1]),
    .bist_men_hi(bist_men[1]),
    .bist_wen_hi(bist_wen[1]),
    .bist_ren_hi(bist_ren[1]),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  sfr_bank u_bank1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .men(bank_men[1]),
    .wen(bank_wen),
    .ren(bank_ren),
    .addr(access_row),
    .din(access_din),
    .capture_enable(macro_read & (macro_bank == 2'd1)),
    .dout(bank_dout[85:43]),
    .macro_dout_lo(bank_dout_lo[63:32]),
    .macro_dout_hi(bank_dout_hi[31:16]),
    .bist_en_lo(bist_en[2]),
    .bist_men_lo(bist_men[2]),
    .bist_wen_lo(bist_wen[2]),
    .bist_ren_lo(bist_ren[2]),
    .bist_en_hi(bist_en[3]),
    .bist_men_hi(bist_men[3]),
    .bist_wen_hi(bist_wen[3]),
    .bist_ren_hi(bist_ren[3]),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  sfr_bank u_bank2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .men(bank_men[2]),
    .wen(bank_wen),
    .ren(bank_ren),
    .addr(access_row),
    .din(access_din),
    .capture_enable(macro_read & (macro_bank == 2'd2)),
    .dout(bank_dout[128:86]),
    .macro_dout_lo(bank_dout_lo[95:64]),
    .macro_dout_hi(bank_dout_hi[47:32]),
    .bist_en_lo(bist_en[4]),
    .bist_men_lo(bist_men[4]),
    .bist_wen_lo(bist_wen[4]),
    .bist_ren_lo(bist_ren[4]),
    .bist_en_hi(bist_en[5]),
    .bist_men_hi(bist_men[5]),
    .bist_wen_hi(bist_wen[5]),
    .bist_ren_hi(bist_ren[5]),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  sfr_bank u_bank3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .men(bank_men[3]),
    .wen(bank_wen),
    .ren(bank_ren),
    .addr(access_row),
    .din(access_din),
    .capture_enable(macro_read & (macro_bank == 2'd3)),
    .dout(bank_dout[171:129]),
    .macro_dout_lo(bank_dout_lo[127:96]),
    .macro_dout_hi(bank_dout_hi[63:48]),
    .bist_en_lo(bist_en[6]),
    .bist_men_lo(bist_men[6]),
    .bist_wen_lo(bist_wen[6]),
    .bist_ren_lo(bist_ren[6]),
    .bist_en_hi(bist_en[7]),
    .bist_men_hi(bist_men[7]),
    .bist_wen_hi(bist_wen[7]),
    .bist_ren_hi(bist_ren[7]),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );


  // READ PIPELINE
  reg [1:0] macro_port;
  reg       captured_read;
  reg [1:0] captured_bank;
  reg [1:0] captured_port;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      macro_read <= 1'b0;
      macro_bank <= 2'd0;
      macro_port <= 2'd0;
      captured_read <= 1'b0;
      captured_bank <= 2'd0;
      captured_port <= 2'd0;
    end else begin
      macro_read <= access_read & ~func_hold;
      macro_bank <= access_bank;
      macro_port <= access_port;
      captured_read <= macro_read;
      captured_bank <= macro_bank;
      captured_port <= macro_port;
    end
  end

  // BANK SELECT AND SYNDROME
  reg  [42:0] selected;
  wire [5:0]  syndrome;
  wire        parity;

  always @(*) begin
    case (captured_bank)
      2'd0: selected = bank_dout[42:0];
      2'd1: selected = bank_dout[85:43];
      2'd2: selected = bank_dout[128:86];
      default: selected = bank_dout[171:129];
    endcase
  end

  sfr_secded_check #(
    .DATA_BITS(36),
    .CHECK_BITS(6)
  ) u_check (
    .data(selected[35:0]),
    .stored_n(selected[42:36]),
    .syndrome(syndrome),
    .parity(parity)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      read_port <= 2'd0;
      read_data <= 36'd0;
      read_syndrome <= 6'd0;
      read_parity <= 1'b0;
    end else begin
      read_valid <= captured_read;
      read_port <= captured_port;
      if (captured_read) begin
        read_data <= selected[35:0];
        read_syndrome <= syndrome;
        read_parity <= parity;
      end
    end
  end

endmodule
