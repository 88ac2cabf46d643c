// Shared CORDIC rotator

module icu_rotator (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_channel,
  input  logic [2:0]  job_section,
  input  logic [1:0]  job_kind,
  input  logic [11:0] job_entry,
  input  logic        job_mode8k,
  input  logic [3:0]  job_k,

  input  logic        chan_reset_valid,
  input  logic [2:0]  chan_reset_channel,

  output logic        bank_wr_valid,
  output logic [2:0]  bank_wr_channel,
  output logic [2:0]  bank_wr_section,
  output logic        bank_wr_keep,
  output logic        bank_wr_enable,
  output logic [11:0] bank_wr_zr,
  output logic [11:0] bank_wr_zi,
  output logic [3:0]  bank_wr_k,

  output logic        busy
);

  localparam logic [1:0] KIND_KEEP = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    ROUND,
    SQUARE_RE,
    SQUARE_IM,
    MAGNITUDE
  } state_t;

  // Kogge-Stone sum a + b + carry_in
  function automatic logic [24:0] fast_add(input logic [24:0] a, input logic [24:0] b, input logic carry_in);
    logic [24:0] half;
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    half = a ^ b;
    generate_bits = a & b;
    propagate_bits = half;
    generate_bits[0] = generate_bits[0] | (half[0] & carry_in);
    for (int span = 1; span < 25; span = span * 2) begin
      for (int i = 24; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    fast_add = half ^ {generate_bits[23:0], carry_in};
  endfunction

  // Clamp to -2047..2047, so that a zero on an axis lies inside the unit circle
  function automatic logic [11:0] clamp(input logic [13:0] value);
    if (value[13] && (value[12:11] != 2'b11 || value[10:0] == 11'd0)) begin
      clamp = 12'h801;
    end else if (!value[13] && value[12:11] != 2'b00) begin
      clamp = 12'h7ff;
    end else begin
      clamp = value[11:0];
    end
  endfunction

  // value >= bound for a 14-bit angle fraction, from the sign of value - bound
  function automatic logic at_least(input logic [13:0] value, input logic [13:0] bound);
    at_least = !1'(fast_add(25'(value), ~25'(bound), 1'b1) >> 24);
  endfunction

  // |value| - 1, 12 bits, from -2048 to 2047
  function automatic logic [11:0] size_less_one(input logic [11:0] value);
    size_less_one = value[11] ? ~value : 12'(fast_add(25'(value), 25'h1ffffff, 1'b0));
  endfunction

  function automatic logic [11:0] step_toward_zero(input logic [11:0] value);
    step_toward_zero = 12'(fast_add(25'(value), value[11] ? 25'd0 : 25'h1ffffff, value[11]));
  endfunction

  state_t      state;
  logic [3:0]  step;
  logic [1:0]  quadrant;
  logic [18:0] x;
  logic [18:0] y;
  logic [19:0] z;
  logic [11:0] zr;
  logic [11:0] zi;
  logic [23:0] square_sum;
  logic [11:0] size_re;
  logic [11:0] size_im;
  logic        bank_wr_valid_q;
  logic [2:0]  write_channel;
  logic [2:0]  channel;
  logic [2:0]  section;
  logic [3:0]  k;
  logic [11:0] entry;
  logic        mode8k;

  logic starting;
  logic accept;
  logic own_reset;
  logic job_reset;
  logic finish;

  assign job_ready = state == IDLE && !starting;
  assign accept = job_valid && job_ready;
  assign job_reset = chan_reset_valid && chan_reset_channel == job_channel;
  assign own_reset = chan_reset_valid && chan_reset_channel == channel;

  // ---------------------------------------------------------------
  // Angle word and the first four iterations
  // ---------------------------------------------------------------

  // A = 16 (e - 2048) in 4K mode and 16 e + 4 - 32768 in 8K mode, from the registered job
  logic [15:0] angle;
  logic [13:0] fraction;
  logic        first_down;
  logic        second_down;
  logic        third_down;
  logic [1:0]  second_bound;
  logic [3:0]  third_bound;
  logic [18:0] start_x;
  logic [18:0] start_y;
  logic [19:0] start_offset;
  logic [19:0] start_z;

  assign angle = {~entry[11], entry[10:0], 1'b0, mode8k, 2'b00};
  assign fraction = angle[13:0];

  // Iterations 0 to 3 depend only on the angle, so they load as constants. Every bound is
  // compared in parallel and the earlier decisions only select.
  assign first_down = fraction[13];
  assign second_bound[0] = at_least(fraction, 14'd3356);
  assign second_bound[1] = at_least(fraction, 14'd13028);
  assign third_bound[0] = at_least(fraction, 14'd801);
  assign third_bound[1] = at_least(fraction, 14'd5912);
  assign third_bound[2] = at_least(fraction, 14'd10473);
  assign third_bound[3] = at_least(fraction, 14'd15584);
  assign second_down = second_bound[first_down];
  assign third_down = third_bound[{first_down, second_down}];

  always_comb begin
    case ({first_down, second_down, third_down})
      3'b111: begin
        start_x = -19'sd3107;
        start_y = 19'd65291;
        start_offset = -20'sd270085;
      end
      3'b110: begin
        start_x = 19'd13059;
        start_y = 19'd64047;
        start_offset = -20'sd228579;
      end
      3'b101: begin
        start_x = 19'd27982;
        start_y = 19'd59073;
        start_offset = -20'sd188317;
      end
      3'b100: begin
        start_x = 19'd41662;
        start_y = 19'd50369;
        start_offset = -20'sd146811;
      end
      3'b011: begin
        start_x = 19'd50369;
        start_y = 19'd41662;
        start_offset = -20'sd115333;
      end
      3'b010: begin
        start_x = 19'd59073;
        start_y = 19'd27982;
        start_offset = -20'sd73827;
      end
      3'b001: begin
        start_x = 19'd64047;
        start_y = 19'd13059;
        start_offset = -20'sd33565;
      end
      default: begin
        start_x = 19'd65291;
        start_y = -19'sd3107;
        start_offset = 20'sd7941;
      end
    endcase
  end

  assign start_z = 20'(fast_add(25'({fraction, 4'b0000}), 25'($signed(start_offset)), 1'b0));

  // ---------------------------------------------------------------
  // One iteration per cycle
  // ---------------------------------------------------------------

  function automatic logic [20:0] arctangent(input logic [3:0] index);
    case (index)
      4'd4: arctangent = 21'd10417;
      4'd5: arctangent = 21'd5213;
      4'd6: arctangent = 21'd2607;
      4'd7: arctangent = 21'd1304;
      4'd8: arctangent = 21'd652;
      4'd9: arctangent = 21'd326;
      4'd10: arctangent = 21'd163;
      4'd11: arctangent = 21'd81;
      4'd12: arctangent = 21'd41;
      4'd13: arctangent = 21'd20;
      4'd14: arctangent = 21'd10;
      4'd15: arctangent = 21'd5;
      default: arctangent = 21'd0;
    endcase
  endfunction

  logic        down;
  logic [18:0] x_shifted;
  logic [18:0] y_shifted;
  logic [18:0] x_next;
  logic [18:0] y_next;
  logic [19:0] z_next;
  logic [19:0] angle_step;

  assign down = !z[19];
  assign x_shifted = $signed(x) >>> step;
  assign y_shifted = $signed(y) >>> step;
  assign angle_step = 20'(arctangent(step));
  assign x_next = down ? 19'(fast_add(25'(x), 25'(~y_shifted), 1'b1)) : 19'(fast_add(25'(x), 25'(y_shifted), 1'b0));
  assign y_next = down ? 19'(fast_add(25'(y), 25'(x_shifted), 1'b0)) : 19'(fast_add(25'(y), 25'(~x_shifted), 1'b1));
  assign z_next = down ? 20'(fast_add(25'(z), 25'(~angle_step), 1'b1)) : 20'(fast_add(25'(z), 25'(angle_step), 1'b0));

  // ---------------------------------------------------------------
  // Round, quadrant, clamp
  // ---------------------------------------------------------------

  logic [13:0] cosine;
  logic [13:0] sine;
  logic [13:0] neg_cosine;
  logic [13:0] neg_sine;
  logic [11:0] round_re;
  logic [11:0] round_im;

  assign cosine = 14'(fast_add(25'($signed(x)), 25'd16, 1'b0) >> 5);
  assign sine = 14'(fast_add(25'($signed(y)), 25'd16, 1'b0) >> 5);
  assign neg_cosine = 14'(fast_add(25'(~cosine), 25'd0, 1'b1));
  assign neg_sine = 14'(fast_add(25'(~sine), 25'd0, 1'b1));

  always_comb begin
    case (quadrant)
      2'd0: begin
        round_re = clamp(cosine);
        round_im = clamp(sine);
      end
      2'd1: begin
        round_re = clamp(neg_sine);
        round_im = clamp(cosine);
      end
      2'd2: begin
        round_re = clamp(neg_cosine);
        round_im = clamp(neg_sine);
      end
      default: begin
        round_re = clamp(sine);
        round_im = clamp(neg_cosine);
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Magnitude: step the larger part toward zero while |z|^2 > 2^22
  // ---------------------------------------------------------------

  logic        move_re;
  logic [11:0] moved_size;
  logic        too_large;
  logic [23:0] square_next;
  logic [23:0] square_start;

  // The sizes are kept as |p| - 1, so S - p^2 + (|p| - 1)^2 is S - (2 (|p| - 1) + 1)
  assign move_re = size_re >= size_im;
  assign moved_size = move_re ? size_re : size_im;
  assign too_large = square_sum > 24'h400000;
  assign square_next = 24'(fast_add(25'(square_sum), ~25'({moved_size, 1'b1}), 1'b1));
  // one multiplier, real part then imaginary part, operands from registers
  logic [11:0] square_operand;
  logic        square_accumulate;

  assign square_start = (square_accumulate ? square_sum : 24'd0)
                      + 24'($signed(square_operand) * $signed(square_operand));
  assign finish = state == MAGNITUDE && !too_large;

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  logic datapath_clk;
  logic job_clk;
  logic write_clk;
  logic load_write;

  assign load_write = (accept && job_kind != KIND_ZERO && !job_reset) || (finish && !own_reset);

  icu_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (starting || state != IDLE || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  icu_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (accept || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  icu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_write || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The start cycle has its own flop, so that the late job fields reach only this one bit
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      starting <= 1'b0;
      state <= IDLE;
      bank_wr_valid_q <= 1'b0;
    end else begin
      starting <= accept && job_kind == KIND_ZERO && !job_reset;
      bank_wr_valid_q <= load_write;
      case (state)
        IDLE: begin
          if (starting && !own_reset) begin
            state <= ROTATE;
          end
        end
        ROTATE: begin
          if (own_reset) begin
            state <= IDLE;
          end else if (step == 4'd15) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= own_reset ? IDLE : SQUARE_RE;
        end
        SQUARE_RE: begin
          state <= own_reset ? IDLE : SQUARE_IM;
        end
        SQUARE_IM: begin
          state <= own_reset ? IDLE : MAGNITUDE;
        end
        default: begin
          if (own_reset || !too_large) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Register the job, so that the CORDIC starts from flops rather than from the grant
  always_ff @(posedge job_clk) begin
    channel <= job_channel;
    section <= job_section;
    k <= job_k;
    entry <= job_entry;
    mode8k <= job_mode8k;
  end

  // CORDIC, then the rounded zero and its squared magnitude
  always_ff @(posedge datapath_clk) begin
    if (starting) begin
      step <= 4'd4;
      quadrant <= angle[15:14];
      x <= start_x;
      y <= start_y;
      z <= start_z;
    end else if (state == ROTATE) begin
      step <= step + 4'd1;
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end else if (state == ROUND) begin
      zr <= round_re;
      zi <= round_im;
      square_operand <= round_re;
      square_accumulate <= 1'b0;
    end else if (state == SQUARE_RE || state == SQUARE_IM) begin
      square_sum <= square_start;
      square_operand <= zi;
      square_accumulate <= 1'b1;
      size_re <= size_less_one(zr);
      size_im <= size_less_one(zi);
    end else if (state == MAGNITUDE && too_large) begin
      if (move_re) begin
        zr <= step_toward_zero(zr);
        size_re <= 12'(fast_add(25'(size_re), 25'h1ffffff, 1'b0));
      end else begin
        zi <= step_toward_zero(zi);
        size_im <= 12'(fast_add(25'(size_im), 25'h1ffffff, 1'b0));
      end
      square_sum <= square_next;
    end
  end

  // shadow bank write

  always_ff @(posedge write_clk) begin
    if (finish) begin
      write_channel <= channel;
      bank_wr_section <= section;
      bank_wr_keep <= 1'b0;
      bank_wr_enable <= 1'b1;
      bank_wr_zr <= zr;
      bank_wr_zi <= zi;
      bank_wr_k <= k;
    end else begin
      write_channel <= job_channel;
      bank_wr_section <= job_section;
      bank_wr_keep <= job_kind == KIND_KEEP;
      bank_wr_enable <= 1'b0;
      bank_wr_zr <= '0;
      bank_wr_zi <= '0;
      bank_wr_k <= job_k;
    end
  end

  // A reset of the channel in the write's own cycle still stops it
  assign bank_wr_channel = write_channel;
  assign bank_wr_valid = bank_wr_valid_q && !(chan_reset_valid && chan_reset_channel == write_channel);

  assign busy = starting || state != IDLE || bank_wr_valid_q;

  // ---------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------

  a_one_source: assert property (@(posedge clk) disable iff (!rst_q_n)
    !(finish && accept));

  a_zero_inside: assert property (@(posedge clk) disable iff (!rst_q_n)
    !(bank_wr_valid_q && bank_wr_enable) || ($signed(bank_wr_zr) * $signed(bank_wr_zr)
      + $signed(bank_wr_zi) * $signed(bank_wr_zi) < 32'sh400000));

endmodule
