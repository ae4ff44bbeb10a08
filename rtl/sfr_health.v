// Saturating error, drop and ECC counters fed by event pulses.

module sfr_health (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire [13:0] counter_clear,
  input  wire [3:0]  port_error,
  input  wire [3:0]  port_drop,
  input  wire        table_single,
  input  wire        table_double,
  input  wire        buffer_single,
  input  wire        buffer_double,
  input  wire        bist_drop,
  output reg  [63:0] errors,
  output reg  [63:0] drops,
  output reg  [15:0] table_ecc,
  output reg  [15:0] buffer_ecc,
  output reg  [15:0] bist_drops
);

  // EVENT REGISTERS
  // Events arrive from across the core, so they are registered once before the adders.
  reg [3:0] error_event;
  reg [3:0] drop_event;
  reg       table_single_event;
  reg       table_double_event;
  reg       buffer_single_event;
  reg       buffer_double_event;
  reg       bist_drop_event;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_event <= 4'd0;
      drop_event <= 4'd0;
      table_single_event <= 1'b0;
      table_double_event <= 1'b0;
      buffer_single_event <= 1'b0;
      buffer_double_event <= 1'b0;
      bist_drop_event <= 1'b0;
    end else begin
      error_event <= port_error;
      drop_event <= port_drop;
      table_single_event <= table_single;
      table_double_event <= table_double;
      buffer_single_event <= buffer_single;
      buffer_double_event <= buffer_double;
      bist_drop_event <= bist_drop;
    end
  end

  // Clear bits 11 to 13 have no counter
  wire unused_clear;

  assign unused_clear = |counter_clear[13:11];

  // COUNTERS
  // A clear takes the event of the same cycle as the first count, so no event is lost.
  integer p;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      errors <= 64'd0;
      drops <= 64'd0;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        if (counter_clear[p]) begin
          errors[16*p +: 16] <= {15'd0, error_event[p]};
        end else if (error_event[p] && errors[16*p +: 16] != 16'hFFFF) begin
          errors[16*p +: 16] <= errors[16*p +: 16] + 16'd1;
        end
        if (counter_clear[4+p]) begin
          drops[16*p +: 16] <= {15'd0, drop_event[p]};
        end else if (drop_event[p] && drops[16*p +: 16] != 16'hFFFF) begin
          drops[16*p +: 16] <= drops[16*p +: 16] + 16'd1;
        end
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_ecc <= 16'd0;
    end else if (counter_clear[8]) begin
      table_ecc <= {7'd0, table_double_event, 7'd0, table_single_event};
    end else begin
      if (table_single_event && table_ecc[7:0] != 8'hFF) begin
        table_ecc[7:0] <= table_ecc[7:0] + 8'd1;
      end
      if (table_double_event && table_ecc[15:8] != 8'hFF) begin
        table_ecc[15:8] <= table_ecc[15:8] + 8'd1;
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_ecc <= 16'd0;
    end else if (counter_clear[9]) begin
      buffer_ecc <= {7'd0, buffer_double_event, 7'd0, buffer_single_event};
    end else begin
      if (buffer_single_event && buffer_ecc[7:0] != 8'hFF) begin
        buffer_ecc[7:0] <= buffer_ecc[7:0] + 8'd1;
      end
      if (buffer_double_event && buffer_ecc[15:8] != 8'hFF) begin
        buffer_ecc[15:8] <= buffer_ecc[15:8] + 8'd1;
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_drops <= 16'd0;
    end else if (counter_clear[10]) begin
      bist_drops <= {15'd0, bist_drop_event};
    end else if (bist_drop_event && bist_drops != 16'hFFFF) begin
      bist_drops <= bist_drops + 16'd1;
    end
  end

endmodule
