module cpi_derotator
  import cpi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          phase_load,
  input  logic [PHASE_BITS-1:0]         seed_freq,
  input  logic [1:0][INTERP_BITS-1:0]   y,
  output logic [1:0][DEROT_BITS-1:0]    z
);

  localparam int TRIG_BITS = 8;
  localparam int ODD_BITS = INTERP_BITS + 3;
  localparam int PRODUCT_BITS = INTERP_BITS + TRIG_BITS - 1;
  localparam int SUM_BITS = INTERP_BITS + TRIG_BITS;
  localparam int ROUNDED_BITS = SUM_BITS - 10;
  localparam logic signed [ROUNDED_BITS-1:0] LIMIT = ROUNDED_BITS'(127);

  logic [PHASE_BITS-1:0]          phase_start;
  logic [PHASE_BITS-1:0]          phase_step;
  logic [PHASE_BITS-1:0]          phase;
  logic [7:0]                     address;
  logic [1:0]                     quadrant;
  logic [6:0]                     index;
  logic [6:0]                     index_rising;
  logic [6:0]                     index_falling;
  logic                           sine_negative;
  logic                           cosine_negative;

  logic signed [ODD_BITS-1:0]     odd [2][4];

  logic [2:0][7:1]                sine_select_1;
  logic [2:0][7:1]                cosine_select_1;
  logic [3:0][ODD_BITS-1:0]       yi_cosine_1;
  logic [3:0][ODD_BITS-1:0]       yq_sine_1;
  logic [3:0][ODD_BITS-1:0]       yq_cosine_1;
  logic [3:0][ODD_BITS-1:0]       yi_sine_1;

  logic signed [PRODUCT_BITS-1:0] yi_cosine_2;
  logic signed [PRODUCT_BITS-1:0] yq_sine_2;
  logic signed [PRODUCT_BITS-1:0] yq_cosine_2;
  logic signed [PRODUCT_BITS-1:0] yi_sine_2;

  logic signed [SUM_BITS-1:0]     sum [2];
  logic signed [ROUNDED_BITS-1:0] rounded [2];

  function automatic logic [6:0] quarter(input logic [6:0] point);
    case (point)
      7'd0: quarter = 7'd0;
      7'd1: quarter = 7'd3;
      7'd2: quarter = 7'd6;
      7'd3: quarter = 7'd9;
      7'd4: quarter = 7'd12;
      7'd5: quarter = 7'd16;
      7'd6: quarter = 7'd19;
      7'd7: quarter = 7'd22;
      7'd8: quarter = 7'd25;
      7'd9: quarter = 7'd28;
      7'd10: quarter = 7'd31;
      7'd11: quarter = 7'd34;
      7'd12: quarter = 7'd37;
      7'd13: quarter = 7'd40;
      7'd14: quarter = 7'd43;
      7'd15: quarter = 7'd46;
      7'd16: quarter = 7'd49;
      7'd17: quarter = 7'd51;
      7'd18: quarter = 7'd54;
      7'd19: quarter = 7'd57;
      7'd20: quarter = 7'd60;
      7'd21: quarter = 7'd63;
      7'd22: quarter = 7'd65;
      7'd23: quarter = 7'd68;
      7'd24: quarter = 7'd71;
      7'd25: quarter = 7'd73;
      7'd26: quarter = 7'd76;
      7'd27: quarter = 7'd78;
      7'd28: quarter = 7'd81;
      7'd29: quarter = 7'd83;
      7'd30: quarter = 7'd85;
      7'd31: quarter = 7'd88;
      7'd32: quarter = 7'd90;
      7'd33: quarter = 7'd92;
      7'd34: quarter = 7'd94;
      7'd35: quarter = 7'd96;
      7'd36: quarter = 7'd98;
      7'd37: quarter = 7'd100;
      7'd38: quarter = 7'd102;
      7'd39: quarter = 7'd104;
      7'd40: quarter = 7'd106;
      7'd41: quarter = 7'd107;
      7'd42: quarter = 7'd109;
      7'd43: quarter = 7'd111;
      7'd44: quarter = 7'd112;
      7'd45: quarter = 7'd113;
      7'd46: quarter = 7'd115;
      7'd47: quarter = 7'd116;
      7'd48: quarter = 7'd117;
      7'd49: quarter = 7'd118;
      7'd50: quarter = 7'd120;
      7'd51: quarter = 7'd121;
      7'd52: quarter = 7'd122;
      7'd53: quarter = 7'd122;
      7'd54: quarter = 7'd123;
      7'd55: quarter = 7'd124;
      7'd56: quarter = 7'd125;
      7'd57: quarter = 7'd125;
      7'd58: quarter = 7'd126;
      7'd59: quarter = 7'd126;
      7'd60: quarter = 7'd126;
      7'd61: quarter = 7'd127;
      7'd62: quarter = 7'd127;
      7'd63: quarter = 7'd127;
      7'd64: quarter = 7'd127;
      default: quarter = 7'd0;
    endcase
  endfunction

  // one-hot multiple of each radix-8 digit, 1 to 7 times the sample
  function automatic logic [2:0][7:1] digit_selects(input logic [6:0] magnitude);
    logic [8:0] digits;
    logic [7:1] select;
    digits = {2'b00, magnitude};
    for (int digit = 0; digit < 3; digit++) begin
      for (int multiple = 1; multiple < 8; multiple++) begin
        select[multiple] = digits[3*digit +: 3] == 3'(multiple);
      end
      digit_selects[digit] = select;
    end
  endfunction

  // carrier phase of this lane, k*f at the frame start and 6f per cycle
  // the products are registered beside the lane from the held seed, one clock
  // after it, so the seed's long route ends in an adder and a register
  always_ff @(posedge clk) begin
    phase_start <= seed_freq * PHASE_BITS'(LANE);
    phase_step <= seed_freq * PHASE_BITS'(LANES);
  end

  // one module for every lane, so that each lane's adder is mapped alike
  cpi_phase_accumulator u_phase (
    .clk   (clk),
    .load  (phase_load),
    .start (phase_start),
    .step  (phase_step),
    .phase (phase)
  );

  // stage 1: digits of the table magnitudes, signs applied to the odd
  // multiples of the sample
  // the quadrant picks the table address rather than the table output, so
  // that the table feeds its registers directly
  assign address = phase[PHASE_BITS-1 -: 8];
  assign quadrant = address[7:6];
  assign index = {1'b0, address[5:0]};
  assign index_rising = index;
  assign index_falling = 7'd64 - index;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < 4; k++) begin
        odd[part][k] = ODD_BITS'($signed(y[part])) * ODD_BITS'(2 * k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    sine_select_1 <= digit_selects(quarter(quadrant[0] ? index_falling : index_rising));
    cosine_select_1 <= digit_selects(quarter(quadrant[0] ? index_rising : index_falling));
    for (int k = 0; k < 4; k++) begin
      yi_cosine_1[k] <= cosine_negative ? -odd[0][k] : odd[0][k];
      yq_sine_1[k] <= sine_negative ? -odd[1][k] : odd[1][k];
      yq_cosine_1[k] <= cosine_negative ? -odd[1][k] : odd[1][k];
      yi_sine_1[k] <= sine_negative ? odd[0][k] : -odd[0][k];
    end
  end

  // stage 2: products, three rows each, one per radix-8 digit of the magnitude
  // the two-index selects go through a one-digit copy, which Icarus needs
  function automatic logic signed [PRODUCT_BITS-1:0] digit_product(
    input logic [3:0][ODD_BITS-1:0] odd_multiple,
    input logic [2:0][7:1]          select
  );
    logic signed [PRODUCT_BITS-1:0] multiple [1:7];
    logic signed [PRODUCT_BITS-1:0] row [3];
    logic [7:1]                     digit_select;
    for (int k = 0; k < 4; k++) begin
      multiple[2*k+1] = PRODUCT_BITS'($signed(odd_multiple[k]));
    end
    multiple[2] = multiple[1] <<< 1;
    multiple[4] = multiple[1] <<< 2;
    multiple[6] = multiple[3] <<< 1;
    for (int digit = 0; digit < 3; digit++) begin
      digit_select = select[digit];
      row[digit] = '0;
      for (int value = 1; value < 8; value++) begin
        row[digit] = row[digit] | ({PRODUCT_BITS{digit_select[value]}} & multiple[value]);
      end
    end
    digit_product = row[0] + (row[1] <<< 3) + (row[2] <<< 6);
  endfunction

  always_ff @(posedge clk) begin
    yi_cosine_2 <= digit_product(yi_cosine_1, cosine_select_1);
    yq_sine_2 <= digit_product(yq_sine_1, sine_select_1);
    yq_cosine_2 <= digit_product(yq_cosine_1, cosine_select_1);
    yi_sine_2 <= digit_product(yi_sine_1, sine_select_1);
  end

  // stage 3: rounding and saturation
  always_comb begin
    sum[0] = SUM_BITS'(yi_cosine_2) + SUM_BITS'(yq_sine_2) + SUM_BITS'(512);
    sum[1] = SUM_BITS'(yq_cosine_2) + SUM_BITS'(yi_sine_2) + SUM_BITS'(512);
    for (int part = 0; part < 2; part++) begin
      rounded[part] = sum[part][SUM_BITS-1:10];
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      if (rounded[part] > LIMIT) begin
        z[part] <= DEROT_BITS'(127);
      end else if (rounded[part] < -LIMIT) begin
        z[part] <= DEROT_BITS'(-127);
      end else begin
        z[part] <= rounded[part][DEROT_BITS-1:0];
      end
    end
  end

endmodule
