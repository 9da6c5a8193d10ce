// Testbench reference arithmetic, row word fields and candidate patterns
package bdof_ref_pkg;

  typedef bit [683:0] row_word_t;
  typedef row_word_t candidate_t [18];
  typedef int subblock_values_t [16];

  // row word fields
  localparam int SAMPLE_BITS = 14;
  localparam int L1_LSB      = 252;
  localparam int ORIG_LSB    = 504;
  localparam int ORIG_BITS   = 10;
  localparam int TAG_LSB     = 664;
  localparam int INDEX_LSB   = 672;
  localparam int BDOF_BIT    = 677;
  localparam int PARITY_LSB  = 678;
  localparam int GROUP_BITS  = 113;

  localparam int SAMPLE_MAX  = 16383;
  localparam int PIXEL_MAX   = 1023;

  // field access

  function automatic int l0_sample(row_word_t row, int column);
    return int'(row[SAMPLE_BITS*column +: SAMPLE_BITS]);
  endfunction

  function automatic int l1_sample(row_word_t row, int column);
    return int'(row[L1_LSB + SAMPLE_BITS*column +: SAMPLE_BITS]);
  endfunction

  function automatic int orig_sample(row_word_t row, int column);
    return int'(row[ORIG_LSB + ORIG_BITS*column +: ORIG_BITS]);
  endfunction

  function automatic bit [7:0] tag_of(row_word_t row);
    return row[TAG_LSB +: 8];
  endfunction

  function automatic bit [4:0] index_of(row_word_t row);
    return row[INDEX_LSB +: 5];
  endfunction

  function automatic bit bdof_of(row_word_t row);
    return row[BDOF_BIT];
  endfunction

  // small arithmetic

  function automatic int sign_of(int value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int clip(int low, int high, int value);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int leading_one(int value);
    int position = -1;
    while (value > 0) begin
      value = value >> 1;
      position++;
    end
    return position;
  endfunction

  // Hadamard matrix entry in Sylvester order
  function automatic int hadamard(int row, int column);
    return ((row & column) == 1 || (row & column) == 2) ? -1 : 1;
  endfunction

  // The heavy functions are static class methods, because Verilator inlines
  // package functions at every call and the bench then grows past what it can
  // compile. Class methods are compiled once. For the same reason their loops
  // run over whole blocks rather than nesting short loops, which it unrolls.
  class reference;

    static function bit [5:0] parity_of(row_word_t row);
      bit [5:0] parity;
      for (int group = 0; group < 6; group++)
        parity[group] = ^row[GROUP_BITS*group +: GROUP_BITS];
      return parity;
    endfunction

    static function bit parity_bad(row_word_t row);
      return parity_of(row) != row[PARITY_LSB +: 6];
    endfunction

    static function row_word_t with_parity(row_word_t row);
      row[PARITY_LSB +: 6] = parity_of(row);
      return row;
    endfunction

    static function void set_sample(inout candidate_t rows, input int list, input int row,
                                       input int column, input int value);
      int clipped;
      clipped = value < 0 ? 0 : (value > SAMPLE_MAX ? SAMPLE_MAX : value);
      if (list == 0)
        rows[row][SAMPLE_BITS*column +: SAMPLE_BITS] = 14'(clipped);
      else
        rows[row][L1_LSB + SAMPLE_BITS*column +: SAMPLE_BITS] = 14'(clipped);
    endfunction

    static function void set_orig(inout candidate_t rows, input int y, input int x, input int value);
      int clipped;
      clipped = value < 0 ? 0 : (value > PIXEL_MAX ? PIXEL_MAX : value);
      rows[y + 1][ORIG_LSB + ORIG_BITS*x +: ORIG_BITS] = 10'(clipped);
    endfunction

    // Refinement of every subblock (index 4*k + j) and the refined block. With
    // apply = 0 the refinement is zero and the block is the plain bi-average.
    static function void refine(input candidate_t rows, input bit apply,
                                   output subblock_values_t vx, output subblock_values_t vy,
                                   output subblock_values_t sgx2, output subblock_values_t sgy2,
                                   output int refined [256]);
      int p0 [324];
      int p1 [324];
      int temp_h [256];
      int temp_v [256];
      int diff [256];
      int gdx [256];
      int gdy [256];
      int psum [256];
      int s_gxgy [16];
      int s_gxdi [16];
      int s_gydi [16];

      for (int n = 0; n < 324; n++) begin
        p0[n] = l0_sample(rows[n / 18], n % 18);
        p1[n] = l1_sample(rows[n / 18], n % 18);
      end

      // per-position terms, n = 16*y + x, padded index 18*(y+1) + x+1
      for (int n = 0; n < 256; n++) begin
        int centre = 18 * (n / 16 + 1) + n % 16 + 1;
        int gh0 = (p0[centre + 1] >> 6) - (p0[centre - 1] >> 6);
        int gh1 = (p1[centre + 1] >> 6) - (p1[centre - 1] >> 6);
        int gv0 = (p0[centre + 18] >> 6) - (p0[centre - 18] >> 6);
        int gv1 = (p1[centre + 18] >> 6) - (p1[centre - 18] >> 6);
        temp_h[n] = (gh0 + gh1) >>> 1;
        temp_v[n] = (gv0 + gv1) >>> 1;
        diff[n] = (p1[centre] >> 4) - (p0[centre] >> 4);
        gdx[n] = gh0 - gh1;
        gdy[n] = gv0 - gv1;
        psum[n] = p0[centre] + p1[centre];
      end

      // subblock sums over 6x6 windows clamped to the block
      for (int s = 0; s < 16; s++) begin
        sgx2[s] = 0;
        sgy2[s] = 0;
        s_gxgy[s] = 0;
        s_gxdi[s] = 0;
        s_gydi[s] = 0;
      end
      for (int n = 0; n < 576; n++) begin
        int s = n / 36;
        int y = clip(0, 15, 4 * (s / 4) - 1 + (n % 36) / 6);
        int x = clip(0, 15, 4 * (s % 4) - 1 + n % 6);
        int at = 16 * y + x;
        sgx2[s] += magnitude(temp_h[at]);
        sgy2[s] += magnitude(temp_v[at]);
        s_gxgy[s] += sign_of(temp_v[at]) * temp_h[at];
        s_gxdi[s] += sign_of(temp_h[at]) * diff[at];
        s_gydi[s] += sign_of(temp_v[at]) * diff[at];
      end

      // refinement
      for (int s = 0; s < 16; s++) begin
        vx[s] = 0;
        vy[s] = 0;
        if (apply && sgx2[s] != 0)
          vx[s] = clip(-15, 15, (s_gxdi[s] * 4) >>> leading_one(sgx2[s]));
        if (apply && sgy2[s] != 0)
          vy[s] = clip(-15, 15, ((s_gydi[s] * 4) - ((vx[s] * s_gxgy[s]) >>> 1)) >>> leading_one(sgy2[s]));
      end

      // sample correction
      for (int n = 0; n < 256; n++) begin
        int s = 4 * (n / 64) + (n % 16) / 4;
        int offset = vx[s] * gdx[n] + vy[s] * gdy[n];
        refined[n] = clip(0, PIXEL_MAX, (psum[n] + offset + 16) >>> 5);
      end
    endfunction

    // 4x4 Hadamard along rows, then along columns, and the absolute sum
    static function int satd_of_block(input candidate_t rows, input int refined [256]);
      int residual [256];
      int across [256];
      int total = 0;
      for (int n = 0; n < 256; n++)
        residual[n] = refined[n] - orig_sample(rows[n / 16 + 1], n % 16);
      for (int n = 0; n < 256; n++) begin
        int first = n - n % 4;
        across[n] = 0;
        for (int m = 0; m < 4; m++)
          across[n] += hadamard(n % 4, m) * residual[first + m];
      end
      for (int n = 0; n < 256; n++) begin
        int first = n - 16 * ((n / 16) % 4);
        int coefficient = 0;
        for (int i = 0; i < 4; i++)
          coefficient += hadamard((n / 16) % 4, i) * across[first + 16 * i];
        total += magnitude(coefficient);
      end
      return total;
    endfunction

    static function int satd_of(input candidate_t rows, input bit apply);
      subblock_values_t vx, vy, sgx2, sgy2;
      int refined [256];
      refine(rows, apply, vx, vy, sgx2, sgy2, refined);
      return satd_of_block(rows, refined);
    endfunction

  endclass

  // A bench-local xorshift generator keeps every run repeatable from its seed,
  // whatever the simulator does to $urandom between RTL and gate-level runs.
  class patterns;

    static bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed_random(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      if (random_state == 0)
        random_state = 64'h1;
      repeat (8)
        void'(random32());
    endfunction

    static function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    static function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    static function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function bit percent(int chance);
      return random_below(100) < chance;
    endfunction

    // Fills tag, index, BDOF bit and parity of every row. Border rows get random
    // bits in their unused original field, which the unit must ignore.
    static function void frame(inout candidate_t rows, input bit [7:0] tag, input bit bdof);
      for (int n = 0; n < 32; n++)
        rows[n < 16 ? 0 : 17][ORIG_LSB + ORIG_BITS*(n % 16) +: ORIG_BITS] = 10'(random32());
      for (int r = 0; r < 18; r++) begin
        rows[r][TAG_LSB +: 8] = tag;
        rows[r][INDEX_LSB +: 5] = 5'(r);
        rows[r][BDOF_BIT] = bdof;
        rows[r] = reference::with_parity(rows[r]);
      end
    endfunction

    static function int smooth_value(int base, int slope_x, int slope_y, int curve, int r, int c);
      return base + slope_x * c + slope_y * r + (curve * (c - 8) * (r - 8)) / 16;
    endfunction

    // Both lists sample one smooth surface, L1 displaced from L0 by a few
    // samples, plus noise. This gives nonzero refinements of either sign.
    static function void fill_smooth(inout candidate_t rows);
      int base = random_range(2000, 14000);
      int slope_x = random_range(-400, 400);
      int slope_y = random_range(-400, 400);
      int curve = random_range(-40, 40);
      int shift_x = random_range(-3, 3);
      int shift_y = random_range(-3, 3);
      int noise = random_range(0, 200);
      int level = random_range(-600, 600);
      for (int n = 0; n < 324; n++) begin
        int r = n / 18;
        int c = n % 18;
        reference::set_sample(rows, 0, r, c, smooth_value(base, slope_x, slope_y, curve, r, c)
                   + random_range(-noise, noise));
        reference::set_sample(rows, 1, r, c, smooth_value(base + level, slope_x, slope_y, curve, r + shift_y, c + shift_x)
                   + random_range(-noise, noise));
      end
    endfunction

    static function void fill_uniform(inout candidate_t rows);
      for (int n = 0; n < 324; n++) begin
        reference::set_sample(rows, 0, n / 18, n % 18, random_range(0, SAMPLE_MAX));
        reference::set_sample(rows, 1, n / 18, n % 18, random_range(0, SAMPLE_MAX));
      end
    endfunction

    // Full-range steps between 0 and 16383 in both directions
    static function void fill_saturated(inout candidate_t rows);
      int edge_x = random_range(0, 17);
      int edge_y = random_range(0, 17);
      bit flip = percent(50);
      for (int n = 0; n < 324; n++) begin
        bit high = ((n % 18 >= edge_x) ^ (n / 18 >= edge_y)) ^ flip;
        reference::set_sample(rows, 0, n / 18, n % 18, high ? SAMPLE_MAX : 0);
        reference::set_sample(rows, 1, n / 18, n % 18, (high ^ percent(15)) ? SAMPLE_MAX : 0);
      end
    endfunction

    // Original block near the bi-average, so the costs stay realistic
    static function void fill_orig_near(inout candidate_t rows, input int spread);
      for (int n = 0; n < 256; n++) begin
        int y = n / 16;
        int x = n % 16;
        int average = (l0_sample(rows[y+1], x+1) + l1_sample(rows[y+1], x+1) + 16) >> 5;
        reference::set_orig(rows, y, x, average + random_range(-spread, spread));
      end
    endfunction

    static function void fill_orig_uniform(inout candidate_t rows);
      for (int n = 0; n < 256; n++)
        reference::set_orig(rows, n / 16, n % 16, random_range(0, PIXEL_MAX));
    endfunction

    static function void random_candidate(inout candidate_t rows, input bit [7:0] tag, input bit bdof);
      int kind = random_below(10);
      rows = '{default: '0};
      if (kind < 6)
        fill_smooth(rows);
      else if (kind < 8)
        fill_uniform(rows);
      else
        fill_saturated(rows);
      if (percent(80))
        fill_orig_near(rows, random_range(0, 64));
      else
        fill_orig_uniform(rows);
      frame(rows, tag, bdof);
    endfunction

  endclass

endpackage
