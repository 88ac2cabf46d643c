// Complex notch section

module icu_notch_section #(
  parameter int NOTCH_SECTIONS = 4
) (
  input  logic                      clk,
  input  logic                      rst_q_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic                      in_accept,
  input  logic [2:0]                in_channel,
  input  logic                      in_start,
  input  logic                      in_swap,
  input  logic [19:0]               in_re,
  input  logic [19:0]               in_im,
  input  logic                      in_reset_valid,
  input  logic [2:0]                in_reset_channel,
  input  logic [15:0]               in_level,
  input  logic [2:0]                in_off,
  // The top bit shifts out of the mask unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NOTCH_SECTIONS-1:0] in_mask,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      wr_valid,
  input  logic [2:0]                wr_channel,
  input  logic                      wr_keep,
  input  logic                      wr_enable,
  input  logic [11:0]               wr_zr,
  input  logic [11:0]               wr_zi,
  input  logic [3:0]                wr_k,

  output logic                      out_valid,
  output logic                      out_accept,
  output logic [2:0]                out_channel,
  output logic                      out_start,
  output logic                      out_swap,
  output logic [19:0]               out_re,
  output logic [19:0]               out_im,
  output logic                      out_reset_valid,
  output logic [2:0]                out_reset_channel,
  output logic [15:0]               out_level,
  output logic [2:0]                out_off,
  output logic [NOTCH_SECTIONS-1:0] out_mask,

  output logic                      busy
);

  localparam int CHANNELS = 5;
  localparam int ROWS = 13;
  localparam int PRODUCT_WIDTH = 33;

  // Sign-extension offsets of the Booth rows (twelve rows, inverted top bit)
  localparam logic [PRODUCT_WIDTH-1:0] LOOP_OFFSET = 33'h155600000;
  localparam logic [PRODUCT_WIDTH-1:0] FEED_OFFSET = 33'h1f5560000;

  typedef logic [ROWS-1:0][PRODUCT_WIDTH-1:0] row_set_t;

  // Kogge-Stone sum a + b + carry_in; ABC keeps the log-depth carry tree
  function automatic logic [32:0] fast_add(input logic [32:0] a, input logic [32:0] b, input logic carry_in);
    logic [32:0] half;
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    half = a ^ b;
    generate_bits = a & b;
    propagate_bits = half;
    generate_bits[0] = generate_bits[0] | (half[0] & carry_in);
    for (int span = 1; span < 33; span = span * 2) begin
      for (int i = 32; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    fast_add = half ^ {generate_bits[31:0], carry_in};
  endfunction

  // Round to nearest even and saturate to 16 bits
  function automatic logic [15:0] round_output(input logic [19:0] value);
    logic        up;
    logic [16:0] rounded;
    up = value[3] & (value[2] | value[1] | value[0] | value[4]);
    rounded = 17'(fast_add(33'($signed(value[19:4])), 33'd0, up));
    if (rounded[16] != rounded[15]) begin
      round_output = 16'h7fff;
    end else begin
      round_output = rounded[15:0];
    end
  endfunction

  function automatic logic [19:0] saturate_20(input logic [22:0] value);
    if (value[22:19] == 4'b0000 || value[22:19] == 4'b1111) begin
      saturate_20 = value[19:0];
    end else if (value[22]) begin
      saturate_20 = 20'h80000;
    end else begin
      saturate_20 = 20'h7ffff;
    end
  endfunction

  // Radix-4 Booth digits of a 12-bit multiplier, {neg, two, one} per digit
  function automatic logic [17:0] booth_encode(input logic [11:0] multiplier);
    logic [12:0] bits;
    logic        low;
    logic        mid;
    logic        high;
    bits = {multiplier, 1'b0};
    for (int j = 0; j < 6; j++) begin
      low  = bits[2*j];
      mid  = bits[2*j+1];
      high = bits[2*j+2];
      booth_encode[3*j]   = mid ^ low;
      booth_encode[3*j+1] = (high & ~mid & ~low) | (~high & mid & low);
      booth_encode[3*j+2] = high & ~(mid & low);
    end
  endfunction

  // One Booth row with its top bit inverted, placed at weight 4^j
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(
    input logic [19:0] multiplicand,
    input int          width,
    input logic [2:0]  digit,
    input int          shift
  );
    logic [20:0] magnitude;
    logic [20:0] product;
    logic [PRODUCT_WIDTH-1:0] row;
    if (digit[0]) begin
      magnitude = {multiplicand[19], multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = '0;
    end
    product = magnitude ^ {21{digit[2]}};
    row = '0;
    for (int b = 0; b <= 20; b++) begin
      if (b < width) begin
        row[b] = product[b];
      end else if (b == width) begin
        row[b] = ~product[b];
      end
    end
    booth_row = row << shift;
  endfunction

  // Carry-save reduction of 13 rows to 2 (13, 9, 6, 4, 3, 2)
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] compress(input row_set_t rows);
    row_set_t level;
    row_set_t next;
    int       count;
    int       groups;
    level = rows;
    count = ROWS;
    for (int l = 0; l < 5; l++) begin
      next = '0;
      groups = count / 3;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                        | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count - 3 * groups) begin
          next[2*groups+r] = level[3*groups+r];
        end
      end
      level = next;
      count = count - groups;
    end
    compress[0] = level[0];
    compress[1] = level[1];
  endfunction

  // Rows of a * b -/+ c * d with Booth digits of a and c
  function automatic row_set_t product_rows(
    input logic [19:0] first,
    input logic [17:0] first_digits,
    input logic [19:0] second,
    input logic [17:0] second_digits,
    input int          width,
    input logic [PRODUCT_WIDTH-1:0] offset
  );
    row_set_t rows;
    for (int j = 0; j < 6; j++) begin
      rows[j] = booth_row(first, width, first_digits[3*j +: 3], 2 * j);
      rows[6+j] = booth_row(second, width, second_digits[3*j +: 3], 2 * j);
    end
    rows[12] = offset;
    for (int j = 0; j < 6; j++) begin
      rows[12][2*j] = first_digits[3*j+2] ^ second_digits[3*j+2];
      rows[12][2*j+1] = first_digits[3*j+2] & second_digits[3*j+2];
    end
    product_rows = rows;
  endfunction

  // P >>> k and the step of trunc0(P / 2^k) toward zero
  function automatic logic [32:0] shift_part(input logic [31:0] p, input logic [3:0] k);
    logic [31:0] shifted;
    logic [31:0] mask;
    shifted = $signed(p) >>> k;
    mask = ~(32'hffffffff << k);
    shift_part = {p[31] && |(p & mask), shifted};
  endfunction

  // P - trunc0(P / 2^k) + (2^11 - 1 when P < 0) in carry-save form, with the carry-in of -trunc0(P / 2^k);
  // bits 31:11 of its sum are G = trunc0((P - trunc0(P / 2^k)) / 2^11), since P - trunc0(P / 2^k) has the sign of P
  function automatic logic [64:0] shift_subtract_rows(input logic [31:0] p, input logic [31:0] shifted,
                                                     input logic toward_zero);
    logic [31:0] negated;
    logic [31:0] bias;
    logic [31:0] sum;
    logic [31:0] carries;
    negated = ~shifted;
    bias = {21'd0, {11{p[31]}}};
    sum = p ^ negated ^ bias;
    carries = ((p & negated) | (p & bias) | (negated & bias)) << 1;
    shift_subtract_rows = {sum, carries, !toward_zero};
  endfunction

  genvar c;
  genvar b;

  // ---------------------------------------------------------------
  // Per-channel state
  // ---------------------------------------------------------------

  logic [CHANNELS-1:0][1:0]       bank_enable;
  logic [CHANNELS-1:0][1:0]       bank_keep;
  logic [CHANNELS-1:0][1:0][11:0] bank_zr;
  logic [CHANNELS-1:0][1:0][11:0] bank_zi;
  logic [CHANNELS-1:0][1:0][3:0]  bank_k;
  logic [CHANNELS-1:0]            active;
  logic [CHANNELS-1:0][2:0]       below_count;
  logic [CHANNELS-1:0][31:0]      removed;
  logic [CHANNELS-1:0][20:0]      feed_re;
  logic [CHANNELS-1:0][20:0]      feed_im;
  logic [CHANNELS-1:0][20:0]      loop_re;
  logic [CHANNELS-1:0][20:0]      loop_im;

  // ---------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------

  // first register: U = X - F
  logic        s1_valid;
  logic        s1_accept;
  logic [2:0]  s1_channel;
  logic        s1_start;
  logic        s1_swap;
  logic        s1_form;
  logic        s1_measure;
  logic [15:0] s1_x_re;
  logic [15:0] s1_x_im;
  logic [21:0] s1_u_re;
  logic [21:0] s1_u_im;
  logic [20:0] s1_f_re;
  logic [20:0] s1_f_im;
  logic [20:0] s1_g_re;
  logic [20:0] s1_g_im;
  logic        s1_reset_valid;
  logic [2:0]  s1_reset_channel;
  logic [15:0] s1_level;
  logic [2:0]  s1_off;
  logic [NOTCH_SECTIONS-1:0] s1_mask;

  // second register: Y
  logic        s2_valid;
  logic        s2_accept;
  logic [2:0]  s2_channel;
  logic        s2_start;
  logic        s2_swap;
  logic [19:0] s2_y_re;
  logic [19:0] s2_y_im;
  logic        s2_reset_valid;
  logic [2:0]  s2_reset_channel;
  logic [15:0] s2_level;
  logic [2:0]  s2_off;
  logic [NOTCH_SECTIONS-1:0] s2_mask;

  // product operands beside the second register
  logic        s2_form;
  logic [17:0] s2_zr_digits;
  logic [17:0] s2_zi_digits;
  logic [17:0] s2_zi_negated;
  logic [3:0]  s2_k;
  logic [15:0] s2_x_re;
  logic [15:0] s2_x_im;

  // removed-magnitude pipeline
  logic        s2_measure;
  logic [22:0] s2_removed_re;
  logic [22:0] s2_removed_im;
  logic        s3_measure;
  logic [2:0]  s3_channel;
  logic        s3_start;
  logic [15:0] s3_magnitude;
  logic [31:0] s3_removed;
  logic        s4_measure;
  logic [2:0]  s4_channel;
  logic [15:0] s4_low;
  logic        s4_carry;
  logic [15:0] s4_high;

  // loop and feed-forward multipliers
  logic        m1_valid;
  logic [2:0]  m1_channel;
  logic [3:0]  m1_k;
  logic [1:0][PRODUCT_WIDTH-1:0] m1_loop_re;
  logic [1:0][PRODUCT_WIDTH-1:0] m1_loop_im;
  logic [1:0][PRODUCT_WIDTH-1:0] m1_feed_re;
  logic [1:0][PRODUCT_WIDTH-1:0] m1_feed_im;
  logic        m2_valid;
  logic [2:0]  m2_channel;
  logic [3:0]  m2_k;
  logic [31:0] m2_loop_re;
  logic [31:0] m2_loop_im;
  logic [20:0] m2_feed_re;
  logic [20:0] m2_feed_im;
  logic        m2_feed_up_re;
  logic        m2_feed_up_im;
  logic        m3_valid;
  logic [2:0]  m3_channel;
  logic [31:0] m3_sum_re;
  logic [31:0] m3_sum_im;
  logic [31:0] m3_carries_re;
  logic [31:0] m3_carries_im;
  logic        m3_carry_in_re;
  logic        m3_carry_in_im;
  logic [20:0] loop_next_re;
  logic [20:0] loop_next_im;

  // ---------------------------------------------------------------
  // First cycle: round, subtract F, judge the symbol
  // ---------------------------------------------------------------

  logic [CHANNELS-1:0] channel_select;
  logic [CHANNELS-1:0] clear_hit;
  logic [CHANNELS-1:0] sample_hit;
  logic [CHANNELS-1:0] write_hit;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      channel_select[i] = in_channel == 3'(i);
      clear_hit[i] = in_reset_valid && in_reset_channel == 3'(i);
      sample_hit[i] = in_valid && in_accept && channel_select[i];
      write_hit[i] = wr_valid && wr_channel == 3'(i);
    end
  end

  // select the slot's channel state
  logic        sel_active;
  logic        sel_enable;
  logic        sel_shadow_enable;
  logic        sel_shadow_keep;
  logic [2:0]  sel_count;
  logic [31:0] sel_removed;
  logic [20:0] sel_feed_re;
  logic [20:0] sel_feed_im;

  always_comb begin
    sel_active = 1'b0;
    sel_enable = 1'b0;
    sel_shadow_enable = 1'b0;
    sel_shadow_keep = 1'b0;
    sel_count = '0;
    sel_removed = '0;
    sel_feed_re = '0;
    sel_feed_im = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      sel_active |= channel_select[i] & active[i];
      sel_enable |= channel_select[i] & bank_enable[i][active[i]];
      sel_shadow_enable |= channel_select[i] & bank_enable[i][!active[i]];
      sel_shadow_keep |= channel_select[i] & bank_keep[i][!active[i]];
      sel_count |= {3{channel_select[i]}} & below_count[i];
      sel_removed |= {32{channel_select[i]}} & removed[i];
      sel_feed_re |= {21{channel_select[i]}} & feed_re[i];
      sel_feed_im |= {21{channel_select[i]}} & feed_im[i];
    end
  end

  logic        own_clear;
  logic        accepted;
  logic        old_enable;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [21:0] u_re;
  logic [21:0] u_im;

  assign own_clear = |(clear_hit & channel_select);
  assign accepted = in_valid && in_accept && !own_clear;
  assign old_enable = accepted && sel_enable;
  assign x_re = round_output(in_re);
  assign x_im = round_output(in_im);

  // U = 16 q + 16 up - F in carry-save form, so the rounding increment is off the adder's path
  function automatic logic [21:0] subtract_feed(input logic [19:0] value, input logic [20:0] f);
    logic        up;
    logic [32:0] first;
    logic [32:0] second;
    logic [32:0] third;
    logic [32:0] carries;
    up = value[3] & (value[2] | value[1] | value[0] | value[4]) & (value[19:4] != 16'h7fff);
    first = 33'($signed({value[19:4], 4'b0000}));
    second = 33'({up, 4'b0000});
    third = ~33'($signed(f));
    carries = ((first & second) | (first & third) | (second & third)) << 1;
    subtract_feed = 22'(fast_add(first ^ second ^ third, carries, 1'b1));
  endfunction
  logic [20:0] f_re;
  logic [20:0] f_im;

  assign f_re = sel_feed_re & {21{old_enable}};
  assign f_im = sel_feed_im & {21{old_enable}};
  // the enable selects after the adder, where it arrives late
  assign u_re = old_enable ? subtract_feed(in_re, sel_feed_re) : 22'($signed({x_re, 4'b0000}));
  assign u_im = old_enable ? subtract_feed(in_im, sel_feed_im) : 22'($signed({x_im, 4'b0000}));

  // G of the channel, taken from the shift-subtract stage when it writes it in this cycle
  logic [20:0] sel_loop_re;
  logic [20:0] sel_loop_im;
  logic        loop_bypass;
  logic [20:0] g_sel_re;
  logic [20:0] g_sel_im;

  always_comb begin
    sel_loop_re = '0;
    sel_loop_im = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      sel_loop_re |= {21{channel_select[i]}} & loop_re[i];
      sel_loop_im |= {21{channel_select[i]}} & loop_im[i];
    end
  end

  assign loop_bypass = m3_valid && m3_channel == in_channel;
  assign g_sel_re = (loop_bypass ? loop_next_re : sel_loop_re) & {21{old_enable}};
  assign g_sel_im = (loop_bypass ? loop_next_im : sel_loop_im) & {21{old_enable}};

  // judge the symbol that has just ended
  logic       start;
  logic       swap_flip;
  logic       judge;
  logic       below;
  logic [2:0] count_up;
  logic [2:0] threshold;
  logic       release_notch;
  logic       new_enable;

  assign start = accepted && in_start;
  assign swap_flip = start && in_swap && !sel_shadow_keep;
  assign judge = start && !in_swap && sel_enable;
  assign below = sel_removed < {8'h00, in_level, 8'h00};
  assign count_up = (sel_count == 3'd7) ? 3'd7 : sel_count + 3'd1;
  assign threshold = (in_off == 3'd0) ? 3'd1 : in_off;
  assign release_notch = judge && below && count_up >= threshold;
  assign new_enable = accepted && (swap_flip ? sel_shadow_enable : (sel_enable && !release_notch));

  // ---------------------------------------------------------------
  // Section clock
  // ---------------------------------------------------------------

  logic section_clk;
  logic section_enable;

  assign section_enable = in_valid || in_reset_valid || wr_valid || busy || !rst_q_n;

  icu_clock_gate u_section_gate (
    .clk         (clk),
    .enable      (section_enable),
    .test_enable (scan_en),
    .gated_clk   (section_clk)
  );

  // ---------------------------------------------------------------
  // Coefficient banks, pointer, count, accumulator
  // ---------------------------------------------------------------

  logic [CHANNELS-1:0] kill_s1;
  logic [CHANNELS-1:0] kill_s2;

  // shared next values of the accumulator and the products
  logic [31:0] sel_removed_s3;
  logic [16:0] removed_low;
  logic [16:0] removed_high;
  logic [31:0] removed_next;
  logic [20:0] feed_next_re;
  logic [20:0] feed_next_im;

  always_comb begin
    sel_removed_s3 = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      sel_removed_s3 |= {32{s2_channel == 3'(i)}} & removed[i];
    end
  end

  // add d in two steps: low half, then the carry into the high half
  assign removed_low = s3_start ? {1'b0, s3_magnitude} : 17'(fast_add(33'(s3_removed[15:0]), 33'(s3_magnitude), 1'b0));
  assign removed_high = 17'(fast_add(33'(s4_high), 33'd0, s4_carry));
  assign removed_next = removed_high[16] ? 32'hffffffff : {removed_high[15:0], s4_low};
  assign feed_next_re = 21'(fast_add(33'(m2_feed_re), 33'd0, m2_feed_up_re));
  assign feed_next_im = 21'(fast_add(33'(m2_feed_im), 33'd0, m2_feed_up_im));
  // the sum of P - trunc0(P / 2^k) and the bias, of which bits 31:11 are G; the low bits only carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] loop_sum_re;
  logic [32:0] loop_sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign loop_sum_re = fast_add(33'(m3_sum_re), 33'(m3_carries_re), m3_carry_in_re);
  assign loop_sum_im = fast_add(33'(m3_sum_im), 33'(m3_carries_im), m3_carry_in_im);
  assign loop_next_re = loop_sum_re[31:11];
  assign loop_next_im = loop_sum_im[31:11];

  for (c = 0; c < CHANNELS; c++) begin : g_channel

    // coefficient banks
    for (b = 0; b < 2; b++) begin : g_bank
      logic bank_clk;
      logic bank_write;
      logic bank_release;

      assign bank_write = write_hit[c] && active[c] != 1'(b);
      assign bank_release = sample_hit[c] && release_notch && active[c] == 1'(b);

      icu_clock_gate u_bank_gate (
        .clk         (section_clk),
        .enable      (bank_write || bank_release || clear_hit[c] || !rst_q_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      logic        enable_q;
      logic        keep_q;
      logic [11:0] zr_q;
      logic [11:0] zi_q;
      logic [3:0]  k_q;

      always_ff @(posedge bank_clk) begin
        if (!rst_q_n || clear_hit[c] || !bank_write) begin
          enable_q <= 1'b0;
          keep_q <= 1'b0;
        end else begin
          enable_q <= wr_enable;
          keep_q <= wr_keep;
        end
      end

      always_ff @(posedge bank_clk) begin
        zr_q <= wr_zr;
        zi_q <= wr_zi;
        k_q <= wr_k;
      end

      assign bank_enable[c][b] = enable_q;
      assign bank_keep[c][b] = keep_q;
      assign bank_zr[c][b] = zr_q;
      assign bank_zi[c][b] = zi_q;
      assign bank_k[c][b] = k_q;
    end

    // active bank pointer
    logic active_clk;

    icu_clock_gate u_active_gate (
      .clk         (section_clk),
      .enable      ((sample_hit[c] && swap_flip) || clear_hit[c] || !rst_q_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    logic active_q;

    always_ff @(posedge active_clk) begin
      if (!rst_q_n || clear_hit[c]) begin
        active_q <= 1'b0;
      end else begin
        active_q <= !active_q;
      end
    end

    assign active[c] = active_q;

    // below-level count
    logic count_clk;

    icu_clock_gate u_count_gate (
      .clk         (section_clk),
      .enable      ((sample_hit[c] && (swap_flip || judge)) || clear_hit[c] || !rst_q_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [2:0] count_q;

    always_ff @(posedge count_clk) begin
      if (!rst_q_n || clear_hit[c] || swap_flip || !below) begin
        count_q <= '0;
      end else begin
        count_q <= count_up;
      end
    end

    assign below_count[c] = count_q;

    // removed-magnitude accumulator
    logic removed_clk;
    logic removed_write;

    assign removed_write = s4_measure && s4_channel == 3'(c);

    icu_clock_gate u_removed_gate (
      .clk         (section_clk),
      .enable      (removed_write || clear_hit[c] || !rst_q_n),
      .test_enable (scan_en),
      .gated_clk   (removed_clk)
    );

    logic [31:0] removed_q;

    always_ff @(posedge removed_clk) begin
      if (!rst_q_n || clear_hit[c]) begin
        removed_q <= '0;
      end else begin
        removed_q <= removed_next;
      end
    end

    assign removed[c] = removed_q;

    // stored products F and G
    logic feed_clk;
    logic loop_clk;

    icu_clock_gate u_feed_gate (
      .clk         (section_clk),
      .enable      ((m2_valid && m2_channel == 3'(c) && !clear_hit[c]) || !rst_q_n),
      .test_enable (scan_en),
      .gated_clk   (feed_clk)
    );

    logic [20:0] feed_re_q;
    logic [20:0] feed_im_q;

    always_ff @(posedge feed_clk) begin
      feed_re_q <= feed_next_re;
      feed_im_q <= feed_next_im;
    end

    assign feed_re[c] = feed_re_q;
    assign feed_im[c] = feed_im_q;

    icu_clock_gate u_loop_gate (
      .clk         (section_clk),
      .enable      ((m3_valid && m3_channel == 3'(c) && !clear_hit[c]) || !rst_q_n),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
    );

    logic [20:0] loop_re_q;
    logic [20:0] loop_im_q;

    always_ff @(posedge loop_clk) begin
      loop_re_q <= loop_next_re;
      loop_im_q <= loop_next_im;
    end

    assign loop_re[c] = loop_re_q;
    assign loop_im[c] = loop_im_q;

    assign kill_s1[c] = clear_hit[c] && s1_channel == 3'(c);
    assign kill_s2[c] = clear_hit[c] && s2_channel == 3'(c);
  end

  // ---------------------------------------------------------------
  // First register
  // ---------------------------------------------------------------

  logic s1_clk;
  logic s1_reset_clk;
  logic s1_side_clk;

  icu_clock_gate u_s1_gate (
    .clk         (section_clk),
    .enable      (in_valid || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  icu_clock_gate u_s1_reset_gate (
    .clk         (section_clk),
    .enable      (in_reset_valid || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s1_reset_clk)
  );

  icu_clock_gate u_s1_side_gate (
    .clk         (section_clk),
    .enable      ((in_valid && in_accept && in_start) || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s1_side_clk)
  );

  always_ff @(posedge section_clk) begin
    if (!rst_q_n) begin
      s1_valid <= 1'b0;
      s1_reset_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_reset_valid <= in_reset_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_accept <= in_accept;
    s1_channel <= in_channel;
    s1_start <= in_start;
    s1_swap <= in_swap;
    s1_form <= new_enable;
    s1_measure <= accepted && (sel_enable || in_start);
    s1_x_re <= x_re;
    s1_x_im <= x_im;
    s1_u_re <= u_re;
    s1_u_im <= u_im;
    s1_f_re <= f_re;
    s1_f_im <= f_im;
    s1_g_re <= g_sel_re;
    s1_g_im <= g_sel_im;
  end

  always_ff @(posedge s1_reset_clk) begin
    s1_reset_channel <= in_reset_channel;
  end

  always_ff @(posedge s1_side_clk) begin
    s1_level <= in_level;
    s1_off <= in_off;
    s1_mask <= {in_mask[NOTCH_SECTIONS-2:0], release_notch};
  end

  // ---------------------------------------------------------------
  // Second cycle: add G, saturate, fetch the new coefficients
  // ---------------------------------------------------------------

  logic [CHANNELS-1:0] s1_select;
  logic [11:0] sel_zr;
  logic [11:0] sel_zi;
  logic [3:0]  sel_k;

  always_comb begin
    sel_zr = '0;
    sel_zi = '0;
    sel_k = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      s1_select[i] = s1_channel == 3'(i);
      sel_zr |= {12{s1_select[i]}} & bank_zr[i][active[i]];
      sel_zi |= {12{s1_select[i]}} & bank_zi[i][active[i]];
      sel_k |= {4{s1_select[i]}} & bank_k[i][active[i]];
    end
  end

  logic [21:0] g_re;
  logic [21:0] g_im;
  logic [22:0] sum_re;
  logic [22:0] sum_im;
  logic [22:0] removed_re;
  logic [22:0] removed_im;
  logic [17:0] zr_digits;
  logic [17:0] zi_digits;
  logic [17:0] zi_negated;

  assign g_re = {s1_g_re[20], s1_g_re};
  assign g_im = {s1_g_im[20], s1_g_im};
  assign sum_re = 23'(fast_add(33'($signed(s1_u_re)), 33'($signed(g_re)), 1'b0));
  assign sum_im = 23'(fast_add(33'($signed(s1_u_im)), 33'($signed(g_im)), 1'b0));

  // R = F - G
  assign removed_re = 23'(fast_add(33'($signed(s1_f_re)), ~33'($signed(s1_g_re)), 1'b1));
  assign removed_im = 23'(fast_add(33'($signed(s1_f_im)), ~33'($signed(s1_g_im)), 1'b1));

  // Zero digits isolate both multipliers when the new bank is disabled
  always_comb begin
    zr_digits = booth_encode(sel_zr) & {18{s1_form}};
    zi_digits = booth_encode(sel_zi) & {18{s1_form}};
    for (int j = 0; j < 6; j++) begin
      zi_negated[3*j +: 2] = zi_digits[3*j +: 2];
      zi_negated[3*j+2] = (zi_digits[3*j] | zi_digits[3*j+1]) & !zi_digits[3*j+2];
    end
  end

  // ---------------------------------------------------------------
  // Second register
  // ---------------------------------------------------------------

  logic s2_clk;
  logic s2_reset_clk;
  logic s2_side_clk;
  logic s2_operand_clk;
  logic s2_removed_clk;

  icu_clock_gate u_s2_gate (
    .clk         (section_clk),
    .enable      (s1_valid || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  icu_clock_gate u_s2_reset_gate (
    .clk         (section_clk),
    .enable      (s1_reset_valid || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s2_reset_clk)
  );

  icu_clock_gate u_s2_side_gate (
    .clk         (section_clk),
    .enable      ((s1_valid && s1_accept && s1_start) || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s2_side_clk)
  );

  icu_clock_gate u_s2_operand_gate (
    .clk         (section_clk),
    .enable      ((s1_valid && s1_form) || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s2_operand_clk)
  );

  icu_clock_gate u_s2_removed_gate (
    .clk         (section_clk),
    .enable      ((s1_valid && s1_measure) || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s2_removed_clk)
  );

  always_ff @(posedge section_clk) begin
    if (!rst_q_n) begin
      s2_valid <= 1'b0;
      s2_reset_valid <= 1'b0;
      s2_form <= 1'b0;
      s2_measure <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_reset_valid <= s1_reset_valid;
      s2_form <= s1_valid && s1_form && !(|kill_s1);
      s2_measure <= s1_valid && s1_measure && !(|kill_s1);
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_accept <= s1_accept;
    s2_channel <= s1_channel;
    s2_start <= s1_start;
    s2_swap <= s1_swap;
    s2_y_re <= saturate_20(sum_re);
    s2_y_im <= saturate_20(sum_im);
    s2_zr_digits <= zr_digits;
    s2_zi_digits <= zi_digits;
    s2_zi_negated <= zi_negated;
  end

  always_ff @(posedge s2_reset_clk) begin
    s2_reset_channel <= s1_reset_channel;
  end

  always_ff @(posedge s2_side_clk) begin
    s2_level <= s1_level;
    s2_off <= s1_off;
    s2_mask <= s1_mask;
  end

  always_ff @(posedge s2_operand_clk) begin
    s2_k <= sel_k;
    s2_x_re <= s1_x_re;
    s2_x_im <= s1_x_im;
  end

  always_ff @(posedge s2_removed_clk) begin
    s2_removed_re <= removed_re;
    s2_removed_im <= removed_im;
  end

  // ---------------------------------------------------------------
  // Removed magnitude d and accumulator input
  // ---------------------------------------------------------------

  // The low four bits are dropped by the shift in d
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] magnitude_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] magnitude;
  logic        s3_clk;

  // |a| + |b| as one add with the two's complement carries
  logic [22:0] magnitude_first;
  logic [22:0] magnitude_second;
  logic [22:0] magnitude_carries;

  assign magnitude_first = s2_removed_re ^ {23{s2_removed_re[22]}};
  assign magnitude_second = s2_removed_im ^ {23{s2_removed_im[22]}};
  assign magnitude_carries = {magnitude_first[21:0] & magnitude_second[21:0], s2_removed_im[22]};
  assign magnitude_sum = 23'(fast_add(33'(magnitude_first ^ magnitude_second), 33'(magnitude_carries),
                                      s2_removed_re[22]));
  assign magnitude = (magnitude_sum[22:20] != 3'b000) ? 16'hffff : magnitude_sum[19:4];

  icu_clock_gate u_s3_gate (
    .clk         (section_clk),
    .enable      (s2_measure || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge section_clk) begin
    if (!rst_q_n) begin
      s3_measure <= 1'b0;
    end else begin
      s3_measure <= s2_measure && !(|kill_s2);
    end
  end

  logic s4_clk;
  logic [CHANNELS-1:0] kill_s3;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      kill_s3[i] = clear_hit[i] && s3_channel == 3'(i);
    end
  end

  icu_clock_gate u_s4_gate (
    .clk         (section_clk),
    .enable      (s3_measure || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge section_clk) begin
    if (!rst_q_n) begin
      s4_measure <= 1'b0;
    end else begin
      s4_measure <= s3_measure && !(|kill_s3);
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_channel <= s3_channel;
    s4_low <= removed_low[15:0];
    s4_carry <= removed_low[16];
    s4_high <= s3_start ? 16'h0000 : s3_removed[31:16];
  end

  always_ff @(posedge s3_clk) begin
    s3_channel <= s2_channel;
    s3_start <= s2_start;
    s3_magnitude <= magnitude;
    s3_removed <= sel_removed_s3;
  end

  // ---------------------------------------------------------------
  // Multipliers: carry-save rows, final add, scale, shift-subtract
  // ---------------------------------------------------------------

  row_set_t loop_rows_re;
  row_set_t loop_rows_im;
  row_set_t feed_rows_re;
  row_set_t feed_rows_im;

  // P = z Y and F = z x, re = zr a - zi b, im = zr b + zi a
  assign loop_rows_re = product_rows(s2_y_re, s2_zr_digits, s2_y_im, s2_zi_negated, 20, LOOP_OFFSET);
  assign loop_rows_im = product_rows(s2_y_im, s2_zr_digits, s2_y_re, s2_zi_digits, 20, LOOP_OFFSET);
  assign feed_rows_re = product_rows({{4{s2_x_re[15]}}, s2_x_re}, s2_zr_digits,
                                     {{4{s2_x_im[15]}}, s2_x_im}, s2_zi_negated, 16, FEED_OFFSET);
  assign feed_rows_im = product_rows({{4{s2_x_im[15]}}, s2_x_im}, s2_zr_digits,
                                     {{4{s2_x_re[15]}}, s2_x_re}, s2_zi_digits, 16, FEED_OFFSET);

  logic m1_clk;
  logic m2_clk;
  logic m3_clk;

  icu_clock_gate u_m1_gate (
    .clk         (section_clk),
    .enable      (s2_form || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  icu_clock_gate u_m2_gate (
    .clk         (section_clk),
    .enable      (m1_valid || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  icu_clock_gate u_m3_gate (
    .clk         (section_clk),
    .enable      (m2_valid || !rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  logic [CHANNELS-1:0] kill_m1;
  logic [CHANNELS-1:0] kill_m2;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      kill_m1[i] = clear_hit[i] && m1_channel == 3'(i);
      kill_m2[i] = clear_hit[i] && m2_channel == 3'(i);
    end
  end

  always_ff @(posedge section_clk) begin
    if (!rst_q_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= s2_form && !(|kill_s2);
      m2_valid <= m1_valid && !(|kill_m1);
      m3_valid <= m2_valid && !(|kill_m2);
    end
  end

  always_ff @(posedge m1_clk) begin
    m1_channel <= s2_channel;
    m1_k <= s2_k;
    m1_loop_re <= compress(loop_rows_re);
    m1_loop_im <= compress(loop_rows_im);
    m1_feed_re <= compress(feed_rows_re);
    m1_feed_im <= compress(feed_rows_im);
  end

  // Bit 32 of the loop product repeats its sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] loop_product_re;
  logic [PRODUCT_WIDTH-1:0] loop_product_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [28:0] feed_product_re;
  logic [28:0] feed_product_im;

  assign loop_product_re = fast_add(m1_loop_re[0], m1_loop_re[1], 1'b0);
  assign loop_product_im = fast_add(m1_loop_im[0], m1_loop_im[1], 1'b0);
  assign feed_product_re = 29'(fast_add(m1_feed_re[0], m1_feed_re[1], 1'b0));
  assign feed_product_im = 29'(fast_add(m1_feed_im[0], m1_feed_im[1], 1'b0));

  // The loop product P = z Y keeps all its bits: |P| < 2^11 |Y| <= 2^30.5, so bit 31 is its sign.
  // Round F toward zero: the floor plus one for a negative product with a remainder
  always_ff @(posedge m2_clk) begin
    m2_channel <= m1_channel;
    m2_k <= m1_k;
    m2_loop_re <= loop_product_re[31:0];
    m2_loop_im <= loop_product_im[31:0];
    m2_feed_re <= feed_product_re[27:7];
    m2_feed_im <= feed_product_im[27:7];
    m2_feed_up_re <= feed_product_re[28] && |feed_product_re[6:0];
    m2_feed_up_im <= feed_product_im[28] && |feed_product_im[6:0];
  end

  logic [32:0] shift_re;
  logic [32:0] shift_im;

  assign shift_re = shift_part(m2_loop_re, m2_k);
  assign shift_im = shift_part(m2_loop_im, m2_k);

  always_ff @(posedge m3_clk) begin
    m3_channel <= m2_channel;
    {m3_sum_re, m3_carries_re, m3_carry_in_re} <= shift_subtract_rows(m2_loop_re, shift_re[31:0], shift_re[32]);
    {m3_sum_im, m3_carries_im, m3_carry_in_im} <= shift_subtract_rows(m2_loop_im, shift_im[31:0], shift_im[32]);
  end

  // ---------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------

  assign out_valid = s2_valid;
  assign out_accept = s2_accept;
  assign out_channel = s2_channel;
  assign out_start = s2_start;
  assign out_swap = s2_swap;
  assign out_re = s2_y_re;
  assign out_im = s2_y_im;
  assign out_reset_valid = s2_reset_valid;
  assign out_reset_channel = s2_reset_channel;
  assign out_level = s2_level;
  assign out_off = s2_off;
  assign out_mask = s2_mask;

  assign busy = s1_valid || s1_reset_valid || s2_valid || s2_reset_valid || s2_measure || s3_measure
              || s4_measure || m1_valid || m2_valid || m3_valid;

  // ---------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------

  a_accept_channel: assert property (@(posedge clk) disable iff (!rst_q_n)
    !(in_valid && in_accept) || in_channel < 3'(CHANNELS));

  a_swap_start: assert property (@(posedge clk) disable iff (!rst_q_n)
    !(in_valid && in_swap) || (in_accept && in_start));

  a_one_event: assert property (@(posedge clk) disable iff (!rst_q_n)
    !(swap_flip && judge));

  a_form_enabled: assert property (@(posedge clk) disable iff (!rst_q_n)
    !m3_valid || m3_channel < 3'(CHANNELS));

endmodule
