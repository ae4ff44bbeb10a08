// Frame-rate policer of one receive port: token buckets assigned to sources by register.

module sfr_policer #(
  parameter TOKEN_BUCKETS = 4
) (
  input  wire                       clk_core,
  input  wire                       rst_core_n,
  input  wire                       police_enable,
  input  wire [15:0]                rate,
  input  wire [7:0]                 depth,
  input  wire [9*TOKEN_BUCKETS-1:0] bucket_source,
  input  wire [TOKEN_BUCKETS-1:0]   bucket_write,
  input  wire                       check,          // a packet's source is known
  input  wire [7:0]                 source,
  input  wire                       quarantined,    // the cycle after check: the source is already held
  output reg                        verdict_valid,  // two cycles after check
  output reg                        drop_unassigned,
  output reg                        drop_empty
);

  integer k;

  // REFILL TIMER
  // The refill tick is registered, so the interval compare stays off the token adders
  reg [3:0]  prescale;
  reg [15:0] interval;
  reg        refill;
  wire       interval_done;

  assign interval_done = (prescale == 4'd15) & (interval + 16'd1 >= rate) & (rate != 16'd0);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prescale <= 4'd0;
      interval <= 16'd0;
      refill <= 1'b0;
    end else begin
      prescale <= prescale + 4'd1;
      refill <= interval_done;
      if (prescale == 4'd15) begin
        interval <= interval_done ? 16'd0 : interval + 16'd1;
      end
    end
  end

  // SOURCE MATCH
  reg [TOKEN_BUCKETS-1:0] match;
  reg                     matched_check;

  wire [TOKEN_BUCKETS-1:0] match_now;

  genvar b;
  generate
    for (b = 0; b < TOKEN_BUCKETS; b = b + 1) begin : g_match
      assign match_now[b] = bucket_source[9*b+8] & (bucket_source[9*b +: 8] == source);
    end
  endgenerate

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      match <= {TOKEN_BUCKETS{1'b0}};
      matched_check <= 1'b0;
    end else begin
      matched_check <= check;
      match <= match_now;
    end
  end

  // BUCKET CHOICE
  // The lowest bucket that names the source serves it
  reg [TOKEN_BUCKETS-1:0] serving;
  reg [7:0]               tokens [0:TOKEN_BUCKETS-1];
  reg                     any_match;
  reg                     has_token;

  always @(*) begin
    serving = {TOKEN_BUCKETS{1'b0}};
    any_match = 1'b0;
    has_token = 1'b0;
    for (k = 0; k < TOKEN_BUCKETS; k = k + 1) begin
      if (match[k] && !any_match) begin
        serving[k] = 1'b1;
        any_match = 1'b1;
        has_token = (tokens[k] != 8'd0);
      end
    end
  end

  wire take;

  assign take = matched_check & police_enable & ~quarantined & any_match & has_token;

  // TOKENS
  // A bucket above a lowered DEPTH is clipped in the next cycle. Checks are at least eight cycles apart,
  // so a take in that cycle is the same as a take just before the DEPTH write.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (k = 0; k < TOKEN_BUCKETS; k = k + 1) begin
        tokens[k] <= 8'd0;
      end
    end else begin
      for (k = 0; k < TOKEN_BUCKETS; k = k + 1) begin
        if (bucket_write[k]) begin
          tokens[k] <= depth;
        end else if (take && serving[k]) begin
          tokens[k] <= (refill && (tokens[k] < depth)) ? tokens[k] : tokens[k] - 8'd1;
        end else begin
          tokens[k] <= (tokens[k] < depth) ? tokens[k] + {7'd0, refill} : depth;
        end
      end
    end
  end

  // VERDICT
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      verdict_valid <= 1'b0;
      drop_unassigned <= 1'b0;
      drop_empty <= 1'b0;
    end else begin
      verdict_valid <= matched_check;
      drop_unassigned <= police_enable & ~quarantined & ~any_match;
      drop_empty <= police_enable & ~quarantined & any_match & ~has_token;
    end
  end

endmodule
