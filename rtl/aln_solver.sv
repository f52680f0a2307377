// Offset solver

module aln_solver (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [39:0] sum_xx,
  input  logic [39:0] sum_yy,
  input  logic [39:0] sum_xy,
  input  logic [39:0] sum_bx,
  input  logic [39:0] sum_by,
  input  logic [39:0] sum_rr,
  input  logic [15:0] sum_w,
  input  logic [23:0] offset,
  input  logic  [4:0] k,

  output logic        done,
  output logic        singular,
  output logic [23:0] offset_new,
  output logic [12:0] residual_limit,
  output logic  [7:0] rms
);

  // Program steps
  localparam logic [4:0] StepCheckWeight = 5'd0;
  localparam logic [4:0] StepDetA        = 5'd1;
  localparam logic [4:0] StepDetB        = 5'd2;
  localparam logic [4:0] StepDetKeep     = 5'd3;
  localparam logic [4:0] StepNumXA       = 5'd4;
  localparam logic [4:0] StepNumXB       = 5'd5;
  localparam logic [4:0] StepNumXAbs     = 5'd6;
  localparam logic [4:0] StepNumXRound   = 5'd7;
  localparam logic [4:0] StepDivX        = 5'd8;
  localparam logic [4:0] StepNumYA       = 5'd9;
  localparam logic [4:0] StepNumYB       = 5'd10;
  localparam logic [4:0] StepNumYAbs     = 5'd11;
  localparam logic [4:0] StepNumYRound   = 5'd12;
  localparam logic [4:0] StepDivY        = 5'd13;
  localparam logic [4:0] StepOffset      = 5'd14;
  localparam logic [4:0] StepMove        = 5'd15;
  localparam logic [4:0] StepErrRr       = 5'd16;
  localparam logic [4:0] StepErrBx       = 5'd17;
  localparam logic [4:0] StepErrBy       = 5'd18;
  localparam logic [4:0] StepMoveXX      = 5'd19;
  localparam logic [4:0] StepErrXX       = 5'd20;
  localparam logic [4:0] StepMoveXY      = 5'd21;
  localparam logic [4:0] StepErrXY       = 5'd22;
  localparam logic [4:0] StepMoveYY      = 5'd23;
  localparam logic [4:0] StepErrYY       = 5'd24;
  localparam logic [4:0] StepMean        = 5'd25;
  localparam logic [4:0] StepThreshold   = 5'd26;
  localparam logic [4:0] StepLimitRoot   = 5'd27;
  localparam logic [4:0] StepRmsRoot     = 5'd28;
  localparam logic [4:0] StepEnd         = 5'd29;

  // Kinds of step
  localparam logic [2:0] KindMisc     = 3'd0;
  localparam logic [2:0] KindMultiply = 3'd1;
  localparam logic [2:0] KindAdd      = 3'd2;
  localparam logic [2:0] KindDivide   = 3'd3;
  localparam logic [2:0] KindMean     = 3'd4;
  localparam logic [2:0] KindRoot     = 3'd5;

  // Phases of a step
  localparam logic [1:0] PhaseLoad = 2'd0;
  localparam logic [1:0] PhaseRun  = 2'd1;
  localparam logic [1:0] PhaseLow  = 2'd2;
  localparam logic [1:0] PhaseHigh = 2'd3;

  // Multiplier operand selects
  localparam logic [2:0] ASxx  = 3'd0;
  localparam logic [2:0] ASyy  = 3'd1;
  localparam logic [2:0] ASxy  = 3'd2;
  localparam logic [2:0] ABx   = 3'd3;
  localparam logic [2:0] ABy   = 3'd4;
  localparam logic [2:0] AMean = 3'd5;

  localparam logic [2:0] BSxx     = 3'd0;
  localparam logic [2:0] BSyy     = 3'd1;
  localparam logic [2:0] BSxy     = 3'd2;
  localparam logic [2:0] BSquareK = 3'd3;
  localparam logic [2:0] BMoveX   = 3'd4;
  localparam logic [2:0] BMoveY   = 3'd5;
  localparam logic [2:0] BMoves   = 3'd6;

  // Accumulator operations
  localparam logic [2:0] AccNone    = 3'd0;
  localparam logic [2:0] AccLoad    = 3'd1;
  localparam logic [2:0] AccAdd     = 3'd2;
  localparam logic [2:0] AccSub     = 3'd3;
  localparam logic [2:0] AccAbs     = 3'd4;
  localparam logic [2:0] AccRound   = 3'd5;
  localparam logic [2:0] AccRr      = 3'd6;
  localparam logic [2:0] AccDivisor = 3'd7;

  logic       running_q;
  logic [4:0] step_q;
  logic [1:0] phase_q;
  logic [6:0] count_q;

  // Decode the step
  logic [2:0] kind;
  logic [2:0] select_a;
  logic [2:0] select_b;
  logic [2:0] acc_mode;
  logic [1:0] product_shift;

  always_comb begin
    kind = KindMisc;
    select_a = ASxx;
    select_b = BSyy;
    acc_mode = AccNone;
    product_shift = 2'd0;
    case (step_q)
      StepDetA: begin
        kind = KindMultiply;
        select_a = ASxx;
        select_b = BSyy;
        acc_mode = AccLoad;
      end
      StepDetB: begin
        kind = KindMultiply;
        select_a = ASxy;
        select_b = BSxy;
        acc_mode = AccSub;
      end
      StepNumXA: begin
        kind = KindMultiply;
        select_a = ABx;
        select_b = BSyy;
        acc_mode = AccLoad;
      end
      StepNumXB: begin
        kind = KindMultiply;
        select_a = ABy;
        select_b = BSxy;
        acc_mode = AccSub;
      end
      StepNumYA: begin
        kind = KindMultiply;
        select_a = ABy;
        select_b = BSxx;
        acc_mode = AccLoad;
      end
      StepNumYB: begin
        kind = KindMultiply;
        select_a = ABx;
        select_b = BSxy;
        acc_mode = AccSub;
      end
      StepNumXAbs, StepNumYAbs: begin
        kind = KindAdd;
        acc_mode = AccAbs;
      end
      StepNumXRound, StepNumYRound: begin
        kind = KindAdd;
        acc_mode = AccRound;
      end
      StepDivX, StepDivY: begin
        kind = KindDivide;
        acc_mode = AccDivisor;
      end
      StepErrRr: begin
        kind = KindAdd;
        acc_mode = AccRr;
      end
      StepErrBx: begin
        kind = KindMultiply;
        select_a = ABx;
        select_b = BMoveX;
        acc_mode = AccAdd;
        product_shift = 2'd2;
      end
      StepErrBy: begin
        kind = KindMultiply;
        select_a = ABy;
        select_b = BMoveY;
        acc_mode = AccAdd;
        product_shift = 2'd2;
      end
      StepErrXX: begin
        kind = KindMultiply;
        select_a = ASxx;
        select_b = BMoves;
        acc_mode = AccAdd;
      end
      StepErrXY: begin
        kind = KindMultiply;
        select_a = ASxy;
        select_b = BMoves;
        acc_mode = AccAdd;
        product_shift = 2'd1;
      end
      StepErrYY: begin
        kind = KindMultiply;
        select_a = ASyy;
        select_b = BMoves;
        acc_mode = AccAdd;
      end
      StepMean: begin
        kind = KindMean;
      end
      StepThreshold: begin
        kind = KindMultiply;
        select_a = AMean;
        select_b = BSquareK;
        acc_mode = AccNone;
      end
      StepLimitRoot, StepRmsRoot: begin
        kind = KindRoot;
      end
      default: begin
        kind = KindMisc;
      end
    endcase
  end

  // Accumulator, two 45-bit halves
  logic [44:0] acc_low_q;
  logic [44:0] acc_high_q;
  logic [89:0] acc;

  assign acc = {acc_high_q, acc_low_q};

  // Post-fit mean square F after its division
  logic [67:0] mean;
  logic        mean_above_41;
  logic        mean_above_36;

  assign mean = acc[67:0];
  assign mean_above_41 = |mean[67:41];
  assign mean_above_36 = |mean[67:36];

  // Multiplier operands
  logic signed [12:0] move_x_q;
  logic signed [12:0] move_y_q;
  logic signed [25:0] move_product_q;
  logic signed [41:0] operand_a;
  logic signed [41:0] operand_b;
  logic         [9:0] k_squared;

  assign k_squared = 10'(k * k);

  always_comb begin
    case (select_a)
      ASxx:    operand_a = $signed({2'b00, sum_xx});
      ASyy:    operand_a = $signed({2'b00, sum_yy});
      ASxy:    operand_a = 42'($signed(sum_xy));
      ABx:     operand_a = 42'($signed(sum_bx));
      ABy:     operand_a = 42'($signed(sum_by));
      default: operand_a = $signed({1'b0, mean[40:0]});
    endcase
  end

  always_comb begin
    case (select_b)
      BSxx:     operand_b = $signed({2'b00, sum_xx});
      BSyy:     operand_b = $signed({2'b00, sum_yy});
      BSxy:     operand_b = 42'($signed(sum_xy));
      BSquareK: operand_b = $signed({32'd0, k_squared});
      BMoveX:   operand_b = 42'(move_x_q);
      BMoveY:   operand_b = 42'(move_y_q);
      default:  operand_b = 42'(move_product_q);
    endcase
  end

  // Radix-2 multiplier, multiplier bits shifted out of the low half
  logic signed [41:0] multiplicand_q;
  logic signed [41:0] product_high_q;
  logic        [41:0] product_low_q;
  logic signed [41:0] partial;
  logic signed [42:0] partial_sum;
  logic               multiply_last;

  assign partial = product_low_q[0] ? multiplicand_q : 42'sd0;
  assign multiply_last = (count_q == 7'd41);
  assign partial_sum = multiply_last ? (43'(product_high_q) - 43'(partial)) : (43'(product_high_q) + 43'(partial));

  logic signed [83:0] product;
  logic        [89:0] product_shifted;

  assign product = {product_high_q, product_low_q};

  always_comb begin
    case (product_shift)
      2'd1:    product_shifted = 90'({product, 1'b0});
      2'd2:    product_shifted = 90'({product, 7'd0});
      default: product_shifted = 90'(product);
    endcase
  end

  // Shared accumulator adder, split in two halves with a carry register
  logic [89:0] divisor_q;
  logic [76:0] det_q;
  logic        negative_q;
  logic [89:0] augend;
  logic [89:0] addend;
  logic        carry_in;

  always_comb begin
    augend = acc;
    addend = product_shifted;
    carry_in = 1'b0;
    case (acc_mode)
      AccLoad: begin
        augend = 90'd0;
      end
      AccSub: begin
        addend = ~product_shifted;
        carry_in = 1'b1;
      end
      AccAbs: begin
        augend = 90'd0;
        addend = acc ^ {90{acc[89]}};
        carry_in = acc[89];
      end
      AccRound: begin
        augend = {acc[82:0], 7'd0};
        addend = {13'd0, det_q};
      end
      AccRr: begin
        augend = 90'd0;
        addend = {38'd0, sum_rr, 12'd0};
      end
      AccDivisor: begin
        addend = ~divisor_q;
        carry_in = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic [45:0] low_total;
  logic [45:0] high_total;
  logic [44:0] low_sum_q;
  logic        carry_q;

  assign low_total = {1'b0, augend[44:0]} + {1'b0, addend[44:0]} + 46'(carry_in);
  assign high_total = {1'b0, augend[89:45]} + {1'b0, addend[89:45]} + 46'(carry_q);

  // Quotient of the step division, saturated at 4095
  logic [12:0] quotient_q;
  logic signed [12:0] step_value;
  logic [11:0] step_magnitude;

  assign step_magnitude = quotient_q[12] ? 12'd4095 : quotient_q[11:0];
  assign step_value = negative_q ? $signed({1'b0, step_magnitude}) : -$signed({1'b0, step_magnitude});

  // Offset update
  logic signed [12:0] step_x_q;
  logic signed [12:0] step_y_q;
  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic signed [13:0] moved_x;
  logic signed [13:0] moved_y;
  logic signed [11:0] new_x_q;
  logic signed [11:0] new_y_q;

  assign offset_x = $signed(offset[11:0]);
  assign offset_y = $signed(offset[23:12]);
  assign moved_x = 14'(offset_x) + 14'(step_x_q);
  assign moved_y = 14'(offset_y) + 14'(step_y_q);

  // Division of E by Sw, one bit a cycle
  logic [15:0] remainder_q;
  logic [16:0] remainder_shifted;
  logic        remainder_fits;
  logic [15:0] remainder_difference;

  assign remainder_shifted = {remainder_q, mean[67]};
  assign remainder_fits = remainder_shifted >= {1'b0, sum_w};
  assign remainder_difference = 16'(remainder_shifted - {1'b0, sum_w});

  // Integer square root, two radicand bits a cycle
  logic [25:0] radicand_q;
  logic [25:0] root_q;
  logic [25:0] root_bit_q;
  logic [26:0] root_trial;
  logic        rms_saturated_q;

  assign root_trial = {1'b0, radicand_q} - {1'b0, root_q | root_bit_q};

  // Threshold T = min((K*K*F) >> 16, 2^25 - 1)
  logic [24:0] threshold;

  always_comb begin
    if (k == 5'd0) begin
      threshold = 25'd0;
    end else if (mean_above_41 || (|product_high_q[8:0]) || product_low_q[41]) begin
      threshold = 25'h1FF_FFFF;
    end else begin
      threshold = product_low_q[40:16];
    end
  end

  // Sequencer
  logic singular_q;
  logic done_q;
  logic [12:0] residual_limit_q;
  logic [7:0] rms_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= StepCheckWeight;
      phase_q <= PhaseLoad;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        running_q <= 1'b1;
        step_q <= StepCheckWeight;
        phase_q <= PhaseLoad;
      end else if (running_q) begin
        case (kind)
          KindMultiply: begin
            if (phase_q == PhaseLoad) begin
              phase_q <= PhaseRun;
            end else if (phase_q == PhaseRun) begin
              if (multiply_last) begin
                if (acc_mode == AccNone) begin
                  step_q <= step_q + 5'd1;
                  phase_q <= PhaseLoad;
                end else begin
                  phase_q <= PhaseLow;
                end
              end
            end else if (phase_q == PhaseLow) begin
              phase_q <= PhaseHigh;
            end else begin
              step_q <= step_q + 5'd1;
              phase_q <= PhaseLoad;
            end
          end
          KindAdd: begin
            if (phase_q == PhaseHigh) begin
              step_q <= step_q + 5'd1;
              phase_q <= PhaseLoad;
            end else begin
              phase_q <= phase_q == PhaseLoad ? PhaseLow : PhaseHigh;
            end
          end
          KindDivide: begin
            if (phase_q == PhaseLoad) begin
              phase_q <= PhaseLow;
            end else if (phase_q == PhaseLow) begin
              phase_q <= PhaseHigh;
            end else if (phase_q == PhaseRun) begin
              step_q <= step_q + 5'd1;
              phase_q <= PhaseLoad;
            end else begin
              phase_q <= (count_q == 7'd12) ? PhaseRun : PhaseLow;
            end
          end
          KindMean: begin
            if (phase_q == PhaseLoad) begin
              phase_q <= PhaseRun;
            end else if (count_q == 7'd67) begin
              step_q <= step_q + 5'd1;
              phase_q <= PhaseLoad;
            end
          end
          KindRoot: begin
            if (phase_q == PhaseLoad) begin
              phase_q <= PhaseRun;
            end else if (count_q == 7'd12) begin
              step_q <= step_q + 5'd1;
              phase_q <= PhaseLoad;
            end
          end
          default: begin
            if (step_q == StepEnd) begin
              running_q <= 1'b0;
              done_q <= 1'b1;
            end else if ((step_q == StepCheckWeight) && (sum_w == 16'd0)) begin
              step_q <= StepEnd;
            end else if ((step_q == StepDetKeep) && (acc == 90'd0)) begin
              step_q <= StepEnd;
            end else begin
              step_q <= step_q + 5'd1;
            end
          end
        endcase
      end
    end
  end

  // Iteration counter
  always_ff @(posedge clk) begin
    if ((phase_q == PhaseLoad) || (kind == KindAdd)) begin
      count_q <= 7'd0;
    end else if (((phase_q == PhaseRun) && (kind != KindDivide)) || ((kind == KindDivide) && (phase_q == PhaseHigh))) begin
      count_q <= count_q + 7'd1;
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      singular_q <= 1'b0;
    end

    if (running_q) begin
      case (kind)
        KindMultiply: begin
          if (phase_q == PhaseLoad) begin
            multiplicand_q <= operand_a;
            product_low_q <= operand_b;
            product_high_q <= 42'sd0;
          end else if (phase_q == PhaseRun) begin
            product_high_q <= partial_sum[42:1];
            product_low_q <= {partial_sum[0], product_low_q[41:1]};
          end else if (phase_q == PhaseLow) begin
            low_sum_q <= low_total[44:0];
            carry_q <= low_total[45];
          end else begin
            acc_low_q <= low_sum_q;
            acc_high_q <= high_total[44:0];
          end
        end
        KindAdd: begin
          if (phase_q == PhaseLow) begin
            low_sum_q <= low_total[44:0];
            carry_q <= low_total[45];
          end else if (phase_q == PhaseHigh) begin
            acc_low_q <= low_sum_q;
            acc_high_q <= high_total[44:0];
            if (acc_mode == AccAbs) begin
              negative_q <= acc[89];
            end
          end
        end
        KindDivide: begin
          if (phase_q == PhaseLoad) begin
            divisor_q <= {det_q, 13'd0};
            quotient_q <= 13'd0;
          end else if (phase_q == PhaseLow) begin
            low_sum_q <= low_total[44:0];
            carry_q <= low_total[45];
          end else if (phase_q == PhaseHigh) begin
            // Keep the difference only when it did not borrow
            if (high_total[45]) begin
              acc_low_q <= low_sum_q;
              acc_high_q <= high_total[44:0];
            end
            quotient_q <= {quotient_q[11:0], high_total[45]};
            divisor_q <= {1'b0, divisor_q[89:1]};
          end else if (step_q == StepDivX) begin
            step_x_q <= step_value;
          end else begin
            step_y_q <= step_value;
          end
        end
        KindMean: begin
          if (phase_q == PhaseLoad) begin
            remainder_q <= 16'd0;
          end else begin
            remainder_q <= remainder_fits ? remainder_difference : remainder_shifted[15:0];
            acc_low_q <= {acc_low_q[43:0], remainder_fits};
            acc_high_q[22:0] <= {acc_high_q[21:0], acc_low_q[44]};
          end
        end
        KindRoot: begin
          if (phase_q == PhaseLoad) begin
            root_q <= 26'd0;
            root_bit_q <= 26'h100_0000;
            if (step_q == StepLimitRoot) begin
              radicand_q <= {1'b0, threshold};
            end else begin
              radicand_q <= {10'd0, mean[35:20]};
              rms_saturated_q <= mean_above_36;
              residual_limit_q <= root_q[12:0];
            end
          end else begin
            if (!root_trial[26]) begin
              radicand_q <= root_trial[25:0];
              root_q <= (root_q >> 1) | root_bit_q;
            end else begin
              root_q <= root_q >> 1;
            end
            root_bit_q <= root_bit_q >> 2;
          end
        end
        default: begin
          case (step_q)
            StepCheckWeight: begin
              if (sum_w == 16'd0) begin
                singular_q <= 1'b1;
              end
            end
            StepDetKeep: begin
              det_q <= acc[76:0];
              if (acc == 90'd0) begin
                singular_q <= 1'b1;
              end
            end
            StepOffset: begin
              new_x_q <= (moved_x < -14'sd2048) ? -12'sd2048 : (moved_x > 14'sd2047) ? 12'sd2047 : moved_x[11:0];
              new_y_q <= (moved_y < -14'sd2048) ? -12'sd2048 : (moved_y > 14'sd2047) ? 12'sd2047 : moved_y[11:0];
            end
            StepMove: begin
              move_x_q <= 13'(new_x_q) - 13'(offset_x);
              move_y_q <= 13'(new_y_q) - 13'(offset_y);
            end
            StepMoveXX: begin
              move_product_q <= move_x_q * move_x_q;
            end
            StepMoveXY: begin
              move_product_q <= move_x_q * move_y_q;
            end
            StepMoveYY: begin
              move_product_q <= move_y_q * move_y_q;
            end
            StepEnd: begin
              rms_q <= rms_saturated_q ? 8'd255 : root_q[7:0];
            end
            default: begin
            end
          endcase
        end
      endcase
    end
  end

  assign done = done_q;
  assign singular = singular_q;
  assign offset_new = {new_y_q, new_x_q};
  assign residual_limit = residual_limit_q;
  assign rms = rms_q;

endmodule
