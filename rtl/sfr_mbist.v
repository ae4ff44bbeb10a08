// March C- memory BIST of the eight bank macros and the routing-table macro, run in parallel.

module sfr_mbist #(
  parameter BANK_DOUT_STAGES  = 0,      // registers between a bank macro's output and bank_dout_*
  parameter TABLE_DOUT_STAGES = 0       // registers between the table macro's output and table_dout
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         bist_start,
  output reg          active,
  output wire         bist_running,
  output reg  [8:0]   bist_done,
  output reg  [8:0]   bist_fail,
  output reg          bist_finished,
  output reg  [8:0]   bist_en,
  output reg  [8:0]   bist_men,
  output reg  [8:0]   bist_wen,
  output reg  [8:0]   bist_ren,
  output reg  [9:0]   bist_addr,
  output reg  [31:0]  bist_din_wide,
  output wire         func_hold,
  input  wire [127:0] bank_dout_lo,
  input  wire [63:0]  bank_dout_hi,
  input  wire [15:0]  table_dout
);

  localparam BANK_DEPTH  = BANK_DOUT_STAGES + 2;
  localparam TABLE_DEPTH = TABLE_DOUT_STAGES + 2;
  localparam MAX_STAGES  = (BANK_DOUT_STAGES > TABLE_DOUT_STAGES) ? BANK_DOUT_STAGES : TABLE_DOUT_STAGES;
  localparam integer DRAIN_LENGTH = MAX_STAGES + 2;
  localparam [3:0] DRAIN_CYCLES = DRAIN_LENGTH[3:0];

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] PRE   = 3'd1;
  localparam [2:0] ENTER = 3'd2;
  localparam [2:0] RUN   = 3'd3;
  localparam [2:0] DRAIN = 3'd4;
  localparam [2:0] EXIT  = 3'd5;

  localparam [9:0] LAST_ROW       = 10'd1023;
  localparam [9:0] LAST_TABLE_ROW = 10'd255;
  localparam [2:0] LAST_ELEMENT   = 3'd5;

  assign bist_running = active;
  assign func_hold = active;

  // MARCH SEQUENCE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // The table shares the row counter and is accessed on rows 0 to 255 only, so it runs its own length.
  reg [2:0] state;
  reg [3:0] drain_count;
  reg [2:0] element;
  reg [9:0] row;
  reg       phase;
  reg       sequence_done;

  wire two_ops;
  wire down;
  wire op_read;
  wire op_value;
  wire table_row;
  wire row_end;
  wire [2:0] next_element;

  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_read = two_ops ? ~phase : (element == LAST_ELEMENT);
  assign op_value = ((element == 3'd1) || (element == 3'd3)) ? phase : (((element == 3'd2) || (element == 3'd4)) ? ~phase : 1'b0);
  assign table_row = (row[9:8] == 2'b00);
  assign row_end = down ? (row == 10'd0) : (row == LAST_ROW);
  assign next_element = element + 3'd1;

  // Read issued in this cycle: value expected back, and whether the table takes part
  reg read_issue;
  reg read_expect;
  reg read_table;
  reg read_table_last;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      drain_count <= 4'd0;
      element <= 3'd0;
      row <= 10'd0;
      phase <= 1'b0;
      sequence_done <= 1'b0;
      active <= 1'b0;
      bist_finished <= 1'b0;
      bist_en <= 9'd0;
      bist_men <= 9'd0;
      bist_wen <= 9'd0;
      bist_ren <= 9'd0;
      bist_addr <= 10'd0;
      bist_din_wide <= 32'd0;
      read_issue <= 1'b0;
      read_expect <= 1'b0;
      read_table <= 1'b0;
      read_table_last <= 1'b0;
    end else begin
      bist_finished <= 1'b0;
      bist_men <= 9'd0;
      bist_wen <= 9'd0;
      bist_ren <= 9'd0;
      read_issue <= 1'b0;
      read_table <= 1'b0;
      read_table_last <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= PRE;
            active <= 1'b1;
            element <= 3'd0;
            row <= 10'd0;
            phase <= 1'b0;
            sequence_done <= 1'b0;
          end
        end

        // One cycle with every enable low before A_BIST_EN rises
        PRE: begin
          state <= ENTER;
          bist_en <= 9'h1FF;
        end

        ENTER, RUN: begin
          if (sequence_done) begin
            state <= DRAIN;
            drain_count <= DRAIN_CYCLES - 4'd1;
          end else begin
            state <= RUN;
            bist_men <= {table_row, 8'hFF};
            bist_wen <= {9{~op_read}} & {table_row, 8'hFF};
            bist_ren <= {9{op_read}} & {table_row, 8'hFF};
            bist_addr <= row;
            bist_din_wide <= {32{op_value}};
            read_issue <= op_read;
            read_expect <= op_value;
            read_table <= op_read & table_row;
            read_table_last <= op_read && (element == LAST_ELEMENT) && (row == LAST_TABLE_ROW);
            if (two_ops && !phase) begin
              phase <= 1'b1;
            end else begin
              phase <= 1'b0;
              if (!row_end) begin
                row <= down ? row - 10'd1 : row + 10'd1;
              end else if (element == LAST_ELEMENT) begin
                sequence_done <= 1'b1;
              end else begin
                element <= next_element;
                row <= ((next_element == 3'd3) || (next_element == 3'd4)) ? LAST_ROW : 10'd0;
              end
            end
          end
        end

        // Enables low while the last reads come back, then A_BIST_EN falls
        DRAIN: begin
          if (drain_count == 4'd0) begin
            state <= EXIT;
            bist_en <= 9'd0;
          end else begin
            drain_count <= drain_count - 4'd1;
          end
        end

        // One cycle with every enable low after A_BIST_EN falls
        EXIT: begin
          state <= IDLE;
          active <= 1'b0;
          bist_finished <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ DATA PIPELINE
  // The macro output is valid in the cycle after the read, plus the stages before this unit; it is captured
  // there and compared one cycle later.
  reg [BANK_DEPTH-1:0]  bank_valid_pipe;
  reg [BANK_DEPTH-1:0]  bank_expect_pipe;
  reg [TABLE_DEPTH-1:0] table_valid_pipe;
  reg [TABLE_DEPTH-1:0] table_expect_pipe;
  reg [TABLE_DEPTH-1:0] table_last_pipe;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_valid_pipe <= {BANK_DEPTH{1'b0}};
      bank_expect_pipe <= {BANK_DEPTH{1'b0}};
      table_valid_pipe <= {TABLE_DEPTH{1'b0}};
      table_expect_pipe <= {TABLE_DEPTH{1'b0}};
      table_last_pipe <= {TABLE_DEPTH{1'b0}};
    end else begin
      bank_valid_pipe <= {bank_valid_pipe[BANK_DEPTH-2:0], read_issue};
      bank_expect_pipe <= {bank_expect_pipe[BANK_DEPTH-2:0], read_expect};
      table_valid_pipe <= {table_valid_pipe[TABLE_DEPTH-2:0], read_table};
      table_expect_pipe <= {table_expect_pipe[TABLE_DEPTH-2:0], read_expect};
      table_last_pipe <= {table_last_pipe[TABLE_DEPTH-2:0], read_table_last};
    end
  end

  reg [127:0] capture_lo;
  reg [63:0]  capture_hi;
  reg [15:0]  capture_table;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_lo <= 128'd0;
      capture_hi <= 64'd0;
      capture_table <= 16'd0;
    end else begin
      if (bank_valid_pipe[BANK_DEPTH-2]) begin
        capture_lo <= bank_dout_lo;
        capture_hi <= bank_dout_hi;
      end
      if (table_valid_pipe[TABLE_DEPTH-2]) begin
        capture_table <= table_dout;
      end
    end
  end

  // COMPARE
  wire       bank_compare;
  wire       bank_expect;
  wire       table_compare;
  wire       table_expect;
  wire [8:0] mismatch;

  assign bank_compare = bank_valid_pipe[BANK_DEPTH-1];
  assign bank_expect = bank_expect_pipe[BANK_DEPTH-1];
  assign table_compare = table_valid_pipe[TABLE_DEPTH-1];
  assign table_expect = table_expect_pipe[TABLE_DEPTH-1];

  genvar b;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign mismatch[2*b] = |(capture_lo[32*b +: 32] ^ {32{bank_expect}});
      assign mismatch[2*b+1] = |(capture_hi[16*b +: 16] ^ {16{bank_expect}});
    end
  endgenerate

  assign mismatch[8] = |(capture_table ^ {16{table_expect}});

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_fail <= 9'd0;
      bist_done <= 9'd0;
    end else if (state == IDLE && bist_start) begin
      bist_fail <= 9'd0;
      bist_done <= 9'd0;
    end else begin
      if (bank_compare) begin
        bist_fail[7:0] <= bist_fail[7:0] | mismatch[7:0];
      end
      if (table_compare) begin
        bist_fail[8] <= bist_fail[8] | mismatch[8];
      end
      if (table_compare && table_last_pipe[TABLE_DEPTH-1]) begin
        bist_done[8] <= 1'b1;
      end
      if (state == EXIT) begin
        bist_done[7:0] <= 8'hFF;
      end
    end
  end

endmodule
