// intermediate lane of the K rounding proof: the patched lane with its loop weights taken from the active table, unregistered
module hpv_ed_lane #(parameter ROWS = 1, parameter IN_ROW_CARRY = 0) (
  input clk,
  input rst_n,
  input [8*ROWS-1:0] pixel,
  input [5*ROWS-1:0] tag,
  input [8*ROWS-1:0] above,
  input [23:0] thresh,
  input [31:0] drop,
  input [19:0] weight,
  output [8*ROWS-1:0] error,
  output [2*ROWS-1:0] level,
  output [5*ROWS-1:0] level_tag
);

  // with two rows a lane gets two clock edges per advance: the first ends
  // the slot 0 computation, the second is the advance edge itself
  wire second;
  wire advance_edge = ~second;
  wire slot = ROWS == 2 ? advance_edge : 1'b0;

  generate
    if (ROWS == 2) begin : gen_phase
      reg phase;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          phase <= 1'b0;
        else
          phase <= ~phase;
      end
      assign second = phase;
    end else begin : gen_no_phase
      assign second = 1'b0;
    end
  endgenerate

  wire [10*ROWS-1:0] base_all;
  wire [5*ROWS-1:0] stage_tag_all;
  wire [24*ROWS-1:0] thresh_all;
  wire [32*ROWS-1:0] drop_all;
  wire [10*ROWS-1:0] weight_loop_all;
  wire [ROWS-1:0] round_all;

  genvar s;
  generate
    for (s = 0; s < ROWS; s = s + 1) begin : gen_slot
      wire [4:0] slot_tag = tag[5*s +: 5];
      wire load_now = slot_tag[4] & slot_tag[3] & slot_tag[1];

      // thresholds are kept in rising order, so that the compares form a
      // thermometer code
      wire [7:0] thresh_1 = thresh[7:0];
      wire [7:0] thresh_2 = thresh[15:8];
      wire [7:0] thresh_3 = thresh[23:16];
      wire [7:0] first_low = thresh_1 < thresh_2 ? thresh_1 : thresh_2;
      wire [7:0] first_high = thresh_1 < thresh_2 ? thresh_2 : thresh_1;
      wire [7:0] thresh_high = first_high < thresh_3 ? thresh_3 : first_high;
      wire [7:0] second_low = first_high < thresh_3 ? first_high : thresh_3;
      wire [7:0] thresh_low = first_low < second_low ? first_low : second_low;
      wire [7:0] thresh_middle = first_low < second_low ? second_low : first_low;

      // active table
      reg [23:0] thresh_active;
      reg [31:0] drop_active;
      reg [19:0] weight_active;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          thresh_active <= 24'hc08040;
          drop_active <= 32'hffaa5500;
          weight_active <= {5'd1, 5'd5, 5'd3, 5'd7};
        end else if (advance_edge & load_now) begin
          thresh_active <= {thresh_high, thresh_middle, thresh_low};
          drop_active <= drop;
          weight_active <= weight;
        end
      end

      // pre-stage
      reg signed [9:0] base;
      reg [7:0] above_delayed;
      reg [4:0] stage_tag;

      wire [9:0] weight_next = load_now ? weight[19:10] : weight_active[19:10];
      wire signed [5:0] weight_up = {1'b0, weight_next[4:0]};
      wire signed [5:0] weight_up_left = {1'b0, weight_next[9:5]};
      wire signed [7:0] up_error = above[8*s +: 8];
      wire signed [7:0] up_left_error = slot_tag[3] ? 8'sd0 : above_delayed;
      wire signed [11:0] up_product = weight_up * up_error;
      wire signed [11:0] up_left_product = weight_up_left * up_left_error;
      wire signed [7:0] up_term = up_product[11:4];
      wire signed [7:0] up_left_term = up_left_product[11:4];
      wire signed [9:0] base_next = $signed({2'b00, pixel[8*s +: 8]}) + up_term + up_left_term;

      always @(posedge clk) begin
        if (advance_edge) begin
          base <= base_next;
          above_delayed <= up_error;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          stage_tag <= 5'd0;
        else if (advance_edge)
          stage_tag <= slot_tag;
      end

      // K lanes take the in-row weight as a code, 17 to 31 standing for a
      // rounded term of weight 1 to 15
      wire [4:0] code = weight_active[4:0];
      wire [4:0] in_row_next = IN_ROW_CARRY ? {code[4] & ~|code[3:0], code[3:0]} : code;

      assign round_all[s] = code[4] & |code[3:0];

      // in-row weight of the loop, cleared for column 0 ahead of its register
      // A table load only comes with column 0, where the weight is cleared
      // anyway, so the active weight from before the load serves.
      reg [4:0] in_row_weight;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          in_row_weight <= 5'd7;
        else if (advance_edge)
          in_row_weight <= slot_tag[3] ? 5'd0 : in_row_next;
      end

      assign base_all[10*s +: 10] = base;
      assign stage_tag_all[5*s +: 5] = stage_tag;
      assign thresh_all[24*s +: 24] = thresh_active;
      assign drop_all[32*s +: 32] = drop_active;
      assign weight_loop_all[10*s +: 10] = {weight_active[9:5], in_row_next};
    end
  endgenerate

  // loop stage of the slot in turn
  wire signed [9:0] base = base_all[10*slot +: 10];
  wire [4:0] stage_tag = stage_tag_all[5*slot +: 5];
  wire [23:0] thresh_active = thresh_all[24*slot +: 24];
  wire [31:0] drop_active = drop_all[32*slot +: 32];
  wire [9:0] weight_loop = weight_loop_all[10*slot +: 10];
  wire [7:0] error_own = error[8*slot +: 8];
  wire [7:0] error_up_right = above[8*slot +: 8];

  // band edges clear the weight, not the error, to keep the mux off the loop;
  // the in-row weight arrives cleared from its register
  wire [4:0] weight_right = stage_tag[3] ? 5'd0 : weight_loop[4:0];
  wire [4:0] weight_up_right = stage_tag[0] ? 5'd0 : weight_loop[9:5];
  wire signed [11:0] in_row_product = $signed({1'b0, weight_right}) * $signed(error_own);
  wire signed [11:0] up_right_product = $signed({1'b0, weight_up_right}) * $signed(error_up_right);
  wire signed [7:0] in_row_term = in_row_product[11:4];
  wire signed [7:0] up_right_term = up_right_product[11:4];

  // rounding adds product bit 3 into the least significant column of the sums
  wire carry;

  generate
    if (IN_ROW_CARRY) begin : gen_carry
      assign carry = round_all[slot] & in_row_product[3];
    end else begin : gen_no_carry
      assign carry = 1'b0;
    end
  endgenerate

  wire signed [1:0] carry_term = {1'b0, carry};

  // thresholds and drops taken relative to the base before the products settle,
  // then each compare and residual is one three-input sum
  wire [2:0] reach;
  wire [31:0] error_choice;

  genvar j;
  generate
    for (j = 0; j < 3; j = j + 1) begin : gen_reach
      wire signed [10:0] margin = base - $signed({3'b000, thresh_active[8*j +: 8]});
      wire signed [11:0] reached = margin + in_row_term + up_right_term + carry_term;
      assign reach[j] = ~reached[11];
    end

    // the four possible errors are formed beside the compares
    for (j = 0; j < 4; j = j + 1) begin : gen_level
      wire signed [10:0] offset = base - $signed({3'b000, drop_active[8*j +: 8]});
      wire signed [11:0] residual = offset + in_row_term + up_right_term + carry_term;
      assign error_choice[8*j +: 8] = residual > 12'sd127 ? 8'h7f : residual < -12'sd128 ? 8'h80 : residual[7:0];
    end
  endgenerate

  wire [1:0] level_next = {reach[1], reach[0] & ~reach[1] | reach[2]};
  wire [7:0] error_high = reach[2] ? error_choice[31:24] : error_choice[23:16];
  wire [7:0] error_low = reach[0] ? error_choice[15:8] : error_choice[7:0];
  wire [7:0] error_next = reach[1] ? error_high : error_low;

  // results
  reg [7:0] error_q [0:ROWS-1];
  reg [1:0] level_q [0:ROWS-1];
  reg [4:0] level_tag_q [0:ROWS-1];

  generate
    if (ROWS == 2) begin : gen_hold
      // slot 0 result waits for the advance edge
      reg [7:0] error_hold;
      reg [1:0] level_hold;

      always @(posedge clk) begin
        if (second) begin
          error_hold <= error_next;
          level_hold <= level_next;
        end
      end

      always @(posedge clk) begin
        if (advance_edge & stage_tag_all[4]) begin
          error_q[0] <= error_hold;
          level_q[0] <= level_hold;
        end
        if (advance_edge & stage_tag_all[9]) begin
          error_q[1] <= error_next;
          level_q[1] <= level_next;
        end
      end
    end else begin : gen_direct
      always @(posedge clk) begin
        if (stage_tag[4]) begin
          error_q[0] <= error_next;
          level_q[0] <= level_next;
        end
      end
    end
  endgenerate

  generate
    for (s = 0; s < ROWS; s = s + 1) begin : gen_out
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          level_tag_q[s] <= 5'd0;
        else if (advance_edge)
          level_tag_q[s] <= stage_tag_all[5*s +: 5];
      end

      assign error[8*s +: 8] = error_q[s];
      assign level[2*s +: 2] = level_q[s];
      assign level_tag[5*s +: 5] = level_tag_q[s];
    end
  endgenerate

endmodule
