// One pair pipeline: it meets the i-atoms of a sweep with this pipeline's half of the j-atoms.
// Every issued slot flows through twelve stages without stalling, and the A and B pairs of one
// j-atom follow each other one cycle apart. The force-bank word is read in stage 8 and registered
// in stage 9. The A pair adds into it in stage 10, and a cycle later the B pair adds onto that
// result in an adder of its own while the word is written back. Forwarding covers updates of
// one word that are one, two or three cycles apart.
module rxf_pair_pipe #(
  parameter int PIPE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // step configuration
  input  logic [4:0]   shift,

  // j-atom load
  input  logic         load_valid,
  input  logic [6:0]   load_address,
  input  logic [103:0] load_atom,

  // sweep issue
  input  logic         issue_valid,
  input  logic         issue_b,
  input  logic         issue_single,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [4:0]   issue_slot,
  input  logic [1:0]   issue_replica,
  input  logic [6:0]   issue_count,
  input  logic [103:0] issue_atom_a,
  input  logic [103:0] issue_atom_b,

  // i-force share
  output logic         share_valid,
  output logic         share_b,
  output logic [1:0]   share_replica,
  output logic [119:0] share_force,

  // pair energy
  output logic         energy_valid,
  output logic [1:0]   energy_replica,
  output logic [24:0]  energy_value,

  // j-force drain
  input  logic         drain_valid,
  input  logic [6:0]   drain_address,
  output logic         drain_data_valid,
  output logic [119:0] drain_force,

  // force-table write
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [63:0]  table_data,

  output logic         init_done,
  output logic         busy
);

  // A slot's force-bank write is requested in its stage 11 and lands on the edge that ends that
  // cycle, so the new word is in the bank 12 cycles after the cycle that issued the position read.
  localparam int LATENCY_RW = 12;

  // Operand splits that balance stages 3 and 4, 6 and 7, and 8 and 9. The force's split of
  // ds gives stage 8 nine unsigned and stage 9 nine signed partial products, so each of the
  // two multipliers needs four carry-save levels ahead of its carry chain.
  localparam int SQUARE_LOW_BITS = 9;
  localparam int T_LOW_BITS = 12;
  localparam int FORCE_LOW_BITS = 9;

  localparam logic signed [39:0] FORCE_MAX = {1'b0, {39{1'b1}}};
  localparam logic signed [39:0] FORCE_MIN = {1'b1, {39{1'b0}}};

  function automatic logic signed [39:0] saturate_force(input logic signed [40:0] value);
    if (value[40] == value[39])
      return value[39:0];
    return value[40] ? FORCE_MIN : FORCE_MAX;
  endfunction

  // x + y + z + carry_low + carry_in in 41 bits: a carry-save step, then one adder whose
  // free low bit of the carry word takes carry_low and whose extra bit takes carry_in
  function automatic logic signed [40:0] add3(input logic signed [40:0] x, input logic signed [40:0] y,
                                              input logic signed [40:0] z, input logic carry_low,
                                              input logic carry_in);
    logic [40:0] sum_bits;
    logic [40:0] carry_bits;
    logic [41:0] total;

    sum_bits = x ^ y ^ z;
    carry_bits = (x & y) | (x & z) | (y & z);
    total = {sum_bits, 1'b1} + {carry_bits[39:0], carry_low, carry_in};
    return total[41:1];
  endfunction

  // Stage 0: position read issue

  logic       slot_active;
  logic       position_read;
  logic       position_access;
  logic [6:0] issue_address;
  logic [6:0] position_address;

  assign slot_active = {1'b0, issue_slot, 1'(PIPE)} < issue_count;
  assign position_read = issue_valid & ~issue_b & slot_active;
  assign position_access = position_read | load_valid;
  assign issue_address = {issue_replica, issue_slot};
  assign position_address = load_valid ? load_address : issue_address;

  logic [63:0] position_a_data;
  logic [63:0] position_b_data;

  rxf_sram_128x64 u_pos_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (position_access),
    .write      (load_valid),
    .address    (position_address),
    .write_data (load_atom[63:0]),
    .read_data  (position_a_data)
  );

  rxf_sram_128x64 u_pos_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (position_access),
    .write      (load_valid),
    .address    (position_address),
    .write_data ({24'b0, load_atom[103:64]}),
    .read_data  (position_b_data)
  );

  // Pair tags, one copy per stage

  logic       s0_valid, s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
  logic       s6_valid, s7_valid, s8_valid, s9_valid, s10_valid;
  logic       s0_b, s1_b, s2_b, s3_b, s4_b, s5_b, s6_b, s7_b, s8_b, s9_b;
  logic       s0_single, s1_single, s2_single, s3_single, s4_single, s5_single;
  logic       s6_single, s7_single;
  logic       s0_first, s1_first, s2_first, s3_first, s4_first, s5_first;
  logic       s6_first, s7_first, s8_first;
  logic       s0_last, s1_last, s2_last, s3_last, s4_last, s5_last;
  logic       s6_last, s7_last, s8_last, s9_last;
  logic       s0_active, s1_active, s2_active, s3_active;
  logic       s4_active, s5_active, s6_active;
  logic [1:0] s0_replica, s1_replica, s2_replica, s3_replica, s4_replica, s5_replica;
  logic [1:0] s6_replica, s7_replica, s8_replica, s9_replica, s10_replica;
  logic [4:0] s0_slot, s1_slot, s2_slot, s3_slot, s4_slot, s5_slot;
  logic [4:0] s6_slot, s7_slot, s8_slot, s9_slot, s10_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      s0_b <= 1'b0;
      s1_b <= 1'b0;
      s2_b <= 1'b0;
      s3_b <= 1'b0;
      s4_b <= 1'b0;
      s5_b <= 1'b0;
      s6_b <= 1'b0;
      s7_b <= 1'b0;
      s8_b <= 1'b0;
      s9_b <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      s0_b <= issue_valid & issue_b;
      s1_b <= s0_b;
      s2_b <= s1_b;
      s3_b <= s2_b;
      s4_b <= s3_b;
      s5_b <= s4_b;
      s6_b <= s5_b;
      s7_b <= s6_b;
      s8_b <= s7_b;
      s9_b <= s8_b;
    end
  end

  always_ff @(posedge clk) begin
    s0_single <= issue_single;
    s1_single <= s0_single;
    s2_single <= s1_single;
    s3_single <= s2_single;
    s4_single <= s3_single;
    s5_single <= s4_single;
    s6_single <= s5_single;
    s7_single <= s6_single;

    s0_first <= issue_first;
    s1_first <= s0_first;
    s2_first <= s1_first;
    s3_first <= s2_first;
    s4_first <= s3_first;
    s5_first <= s4_first;
    s6_first <= s5_first;
    s7_first <= s6_first;
    s8_first <= s7_first;

    s0_last <= issue_last;
    s1_last <= s0_last;
    s2_last <= s1_last;
    s3_last <= s2_last;
    s4_last <= s3_last;
    s5_last <= s4_last;
    s6_last <= s5_last;
    s7_last <= s6_last;
    s8_last <= s7_last;
    s9_last <= s8_last;

    s0_active <= slot_active;
    s1_active <= s0_active;
    s2_active <= s1_active;
    s3_active <= s2_active;
    s5_active <= s4_active;
    s6_active <= s5_active;

    s0_replica <= issue_replica;
    s1_replica <= s0_replica;
    s2_replica <= s1_replica;
    s3_replica <= s2_replica;
    s4_replica <= s3_replica;
    s5_replica <= s4_replica;
    s6_replica <= s5_replica;
    s7_replica <= s6_replica;
    s8_replica <= s7_replica;
    s9_replica <= s8_replica;
    s10_replica <= s9_replica;

    s0_slot <= issue_slot;
    s1_slot <= s0_slot;
    s2_slot <= s1_slot;
    s3_slot <= s2_slot;
    s4_slot <= s3_slot;
    s5_slot <= s4_slot;
    s6_slot <= s5_slot;
    s7_slot <= s6_slot;
    s8_slot <= s7_slot;
    s9_slot <= s8_slot;
    s10_slot <= s9_slot;
  end

  // i-atom of the pair

  logic [103:0] s0_atom_i;
  logic [7:0]   s1_atom_type;

  always_ff @(posedge clk) begin
    s0_atom_i <= issue_b ? issue_atom_b : issue_atom_a;
    s1_atom_type <= s0_atom_i[103:96];
  end

  // Stage 1: position read data and wrapped difference
  // The read data arrives late in the cycle, but a 32-bit subtraction still fits behind it,
  // which leaves stage 2 the shift and the rounding.

  logic [31:0] s1_difference [3];
  logic [7:0]  s1_type;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_difference[0] <= position_a_data[31:0] - s0_atom_i[31:0];
      s1_difference[1] <= position_a_data[63:32] - s0_atom_i[63:32];
      s1_difference[2] <= position_b_data[31:0] - s0_atom_i[95:64];
      s1_type <= position_b_data[39:32];
    end
    s1_shift <= shift;
  end

  // Stage 2: shift and round

  // (d + 2^(S-1)) >>> S equals ((2d >>> S) + 1) >>> 1, which also gives d for S = 0.
  // The clamp of sat_18 is left out because a saturated axis puts the pair out of range, so
  // only the flag is used. Stage 3 makes the flag from the bits above the 18 kept ones.
  logic [2:0]         axis_equal;
  logic signed [17:0] s2_ds [3];
  logic [14:0]        s2_top [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_displacement
    logic signed [32:0] scaled;
    logic signed [32:0] rounded;

    assign scaled = signed'({s1_difference[axis], 1'b0}) >>> s1_shift;
    assign rounded = scaled + 33'sd1;
    assign axis_equal[axis] = s1_difference[axis] == 32'd0;

    always_ff @(posedge clk) begin
      s2_ds[axis] <= rounded[18:1];
      s2_top[axis] <= rounded[32:18];
    end
  end

  logic s2_excluded;

  always_ff @(posedge clk) begin
    s2_excluded <= &axis_equal & (s1_type == s1_atom_type);
  end

  // Stage 3: partial squares, ds = high * 2^K + low

  localparam int HIGH_BITS = 18 - SQUARE_LOW_BITS;

  logic signed [2*HIGH_BITS-1:0]             s3_square_high [3];
  logic signed [HIGH_BITS+SQUARE_LOW_BITS:0] s3_cross [3];
  logic [2*SQUARE_LOW_BITS-1:0]              s3_square_low [3];
  logic [2:0]                                axis_saturated;
  logic                                      s3_saturated;
  logic                                      s3_excluded;
  logic signed [17:0]                        s3_ds [3];
  logic signed [17:0]                        s4_ds [3];
  logic signed [17:0]                        s5_ds [3];
  logic signed [17:0]                        s6_ds [3];
  logic signed [17:0]                        s7_ds [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic signed [HIGH_BITS-1:0]     high;
    logic [SQUARE_LOW_BITS-1:0]      low;
    logic signed [SQUARE_LOW_BITS:0] low_signed;

    assign high = s2_ds[axis][17:SQUARE_LOW_BITS];
    assign low = s2_ds[axis][SQUARE_LOW_BITS-1:0];
    assign low_signed = signed'({1'b0, low});
    assign axis_saturated[axis] = s2_top[axis] != {15{s2_top[axis][14]}};

    always_ff @(posedge clk) begin
      s3_square_high[axis] <= high * high;
      s3_cross[axis] <= high * low_signed;
      s3_square_low[axis] <= low * low;
    end
  end

  // ds is carried to stage 8 for the force product
  for (genvar axis = 0; axis < 3; axis++) begin : g_ds
    always_ff @(posedge clk) begin
      s3_ds[axis] <= s2_ds[axis];
      s4_ds[axis] <= s3_ds[axis];
      s5_ds[axis] <= s4_ds[axis];
      s6_ds[axis] <= s5_ds[axis];
      s7_ds[axis] <= s6_ds[axis];
    end
  end

  always_ff @(posedge clk) begin
    s3_saturated <= |axis_saturated;
    s3_excluded <= s2_excluded;
  end

  // Stage 4: r2, range and table read issue

  logic [36:0] distance_sum;
  logic        in_range;
  logic        pair_hit;

  assign distance_sum = (37'(s3_square_high[0]) << (2 * SQUARE_LOW_BITS))
                      + (37'(s3_square_high[1]) << (2 * SQUARE_LOW_BITS))
                      + (37'(s3_square_high[2]) << (2 * SQUARE_LOW_BITS))
                      + (37'(s3_cross[0]) << (SQUARE_LOW_BITS + 1))
                      + (37'(s3_cross[1]) << (SQUARE_LOW_BITS + 1))
                      + (37'(s3_cross[2]) << (SQUARE_LOW_BITS + 1))
                      + 37'(s3_square_low[0])
                      + 37'(s3_square_low[1])
                      + 37'(s3_square_low[2])
                      + 37'd512;
  assign in_range = distance_sum[36:34] == 3'b0;
  assign pair_hit = s3_valid & s3_active & in_range & ~s3_saturated & ~s3_excluded;

  logic        table_access;
  logic [7:0]  table_word_address;
  logic [63:0] table_word;

  assign table_access = table_write | pair_hit;
  assign table_word_address = table_write ? table_address : distance_sum[33:26];

  rxf_sram_256x64 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (table_access),
    .write      (table_write),
    .address    (table_word_address),
    .write_data (table_data),
    .read_data  (table_word)
  );

  logic               s4_hit;
  logic [15:0]        s4_t;

  always_ff @(posedge clk) begin
    s4_hit <= pair_hit;
    s4_active <= s3_active;
    s4_t <= distance_sum[25:10];
  end

  // Stage 5: table read data

  logic               s5_hit;
  logic [63:0]        s5_word;
  logic [15:0]        s5_t;

  always_ff @(posedge clk) begin
    s5_hit <= s4_hit;
    s5_word <= table_word;
    s5_t <= s4_t;
  end

  // Stage 6: slopes times the low bits of t

  localparam int T_HIGH_BITS = 16 - T_LOW_BITS;

  logic signed [15:0]         force_slope;
  logic signed [15:0]         energy_slope;
  logic signed [T_LOW_BITS:0] t_low;

  assign force_slope = s5_word[31:16];
  assign energy_slope = s5_word[63:48];
  assign t_low = signed'({1'b0, s5_t[T_LOW_BITS-1:0]});

  logic                          s6_hit;
  logic signed [15:0]            s6_force_base;
  logic signed [15:0]            s6_energy_base;
  logic signed [15:0]            s6_force_slope;
  logic signed [15:0]            s6_energy_slope;
  logic signed [16+T_LOW_BITS:0] s6_force_low;
  logic signed [16+T_LOW_BITS:0] s6_energy_low;
  logic [T_HIGH_BITS-1:0]        s6_t_high;

  always_ff @(posedge clk) begin
    s6_hit <= s5_hit;
    s6_force_base <= s5_word[15:0];
    s6_energy_base <= s5_word[47:32];
    s6_force_slope <= force_slope;
    s6_energy_slope <= energy_slope;
    s6_force_low <= force_slope * t_low;
    s6_energy_low <= energy_slope * t_low;
    s6_t_high <= s5_t[15:T_LOW_BITS];
  end

  // Stage 7: interpolated force over r and energy

  logic signed [T_HIGH_BITS:0] t_high;
  logic signed [32:0]          force_high;
  logic signed [32:0]          energy_high;
  logic signed [32:0]          force_sum;
  logic signed [32:0]          energy_sum;

  assign t_high = signed'({1'b0, s6_t_high});
  assign force_high = s6_force_slope * t_high;
  assign energy_high = s6_energy_slope * t_high;
  assign force_sum = (33'(s6_force_base) <<< 16) + (force_high <<< T_LOW_BITS) + 33'(s6_force_low) + 33'sd128;
  assign energy_sum = (33'(s6_energy_base) <<< 16) + (energy_high <<< T_LOW_BITS) + 33'(s6_energy_low) + 33'sd128;

  logic               s7_hit;
  logic               s7_active;
  logic signed [24:0] s7_force;
  logic signed [24:0] s7_energy;

  always_ff @(posedge clk) begin
    s7_hit <= s6_hit;
    s7_active <= s6_active;
    s7_force <= force_sum[32:8];
    s7_energy <= s6_hit ? energy_sum[32:8] : 25'sd0;
  end

  assign energy_valid = s7_valid & s7_active;
  assign energy_replica = s7_replica;
  assign energy_value = s7_energy;

  // Stage 8: force times the low bits of ds, force-bank read issue

  localparam int FORCE_HIGH_BITS = 18 - FORCE_LOW_BITS;

  logic                              s8_hit;
  logic signed [24:0]                s8_force;
  logic signed [24+FORCE_LOW_BITS:0] s8_product_low [3];
  logic signed [FORCE_HIGH_BITS-1:0] s8_ds_high [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_product
    logic signed [FORCE_LOW_BITS:0] ds_low;

    assign ds_low = signed'({1'b0, s7_ds[axis][FORCE_LOW_BITS-1:0]});

    always_ff @(posedge clk) begin
      s8_product_low[axis] <= s7_force * ds_low;
      s8_ds_high[axis] <= s7_ds[axis][17:FORCE_LOW_BITS];
    end
  end

  always_ff @(posedge clk) begin
    s8_hit <= s7_hit;
    s8_force <= s7_force;
  end

  logic       slot_update;
  logic       bank_read;
  logic [6:0] s7_address;
  logic [6:0] s8_address;
  logic [6:0] s9_address;
  logic [6:0] s10_address;
  logic       s8_update;
  logic       s8_read;
  logic       s8_forward_read;
  logic       s9_update;
  logic       s10_write;

  assign s7_address = {s7_replica, s7_slot};
  assign s8_address = {s8_replica, s8_slot};
  assign s9_address = {s9_replica, s9_slot};
  assign s10_address = {s10_replica, s10_slot};

  // The B pair of a paired A is one stage behind, so its range is already known
  assign slot_update = s7_hit | (~s7_single & s6_hit);
  assign bank_read = s7_valid & ~s7_b & slot_update;

  // A word written three cycles ahead lands on the edge that reads it, and the read returns
  // no valid data then. The read word is taken from the write data instead.
  always_ff @(posedge clk) begin
    s8_update <= slot_update;
    s8_read <= bank_read;
    s8_forward_read <= s10_write & (s10_address == s7_address);
  end

  // Stage 9: contribution and force-bank read word

  logic signed [36:0] s9_force_high [3];
  logic signed [FORCE_LOW_BITS+18:0] s9_force_low [3];
  logic [2:0]         s9_round;
  logic               s9_forward_accumulator;
  logic               s9_forward_write;

  // The contribution (P + 32) >>> 6 is kept in three parts: the high product, the low product
  // shifted down, and the rounding half. Stage 10 adds them into the bank word with one
  // carry-save step, so that no stage holds a multiplier and a carry chain after it.
  for (genvar axis = 0; axis < 3; axis++) begin : g_contribution
    logic signed [36:0] product_high;

    assign product_high = s8_force * s8_ds_high[axis];

    always_ff @(posedge clk) begin
      s9_force_high[axis] <= s8_hit ? product_high <<< (FORCE_LOW_BITS - 6) : 37'sd0;
      s9_force_low[axis] <= s8_hit ? (FORCE_LOW_BITS+19)'(s8_product_low[axis] >>> 6) : '0;
      s9_round[axis] <= s8_hit & s8_product_low[axis][5];
    end
  end

  always_ff @(posedge clk) begin
    s9_update <= s8_update;
    s9_forward_accumulator <= s9_valid & ~s9_b & s9_update & (s9_address == s8_address);
    s9_forward_write <= s10_write & (s10_address == s8_address);
  end

  logic [63:0]        bank_a_data;
  logic [63:0]        bank_b_data;
  logic signed [39:0] bank_force [3];
  logic signed [39:0] s9_read_word [3];
  logic signed [39:0] s11_forward [3];

  assign bank_force[0] = bank_a_data[39:0];
  assign bank_force[1] = {bank_b_data[15:0], bank_a_data[63:40]};
  assign bank_force[2] = bank_b_data[55:16];

  for (genvar axis = 0; axis < 3; axis++) begin : g_read_word
    always_ff @(posedge clk) begin
      if (s8_read)
        s9_read_word[axis] <= s8_forward_read ? s11_forward[axis] : bank_force[axis];
    end
  end

  // Stages 10 and 11: accumulate and write back

  logic signed [39:0] s10_accumulator [3];
  logic signed [39:0] adder_result [3];
  logic signed [39:0] write_force [3];

  // A pair in stage 10 starts from the read word unless a newer value of its address is still
  // in flight. A B pair adds onto the A result in an adder of its own, so that no path runs from
  // the bank's read data to its write data.
  for (genvar axis = 0; axis < 3; axis++) begin : g_accumulate
    logic signed [39:0] word;
    logic signed [40:0] high;
    logic signed [40:0] low;
    logic signed [40:0] sum_a;
    logic signed [40:0] sum_b;
    logic signed [39:0] result_a;
    logic signed [39:0] result_b;

    always_comb begin
      if (s9_forward_accumulator)
        word = s10_accumulator[axis];
      else if (s9_forward_write)
        word = s11_forward[axis];
      else
        word = s9_read_word[axis];
    end

    assign high = 41'(s9_force_high[axis]);
    assign low = 41'(s9_force_low[axis]);
    assign sum_a = add3(41'(word), high, low, 1'b0, s9_round[axis]);
    assign sum_b = add3(41'(s10_accumulator[axis]), high, low, 1'b0, s9_round[axis]);
    assign result_a = saturate_force(sum_a);
    assign result_b = saturate_force(sum_b);
    assign adder_result[axis] = s9_b ? result_b : result_a;
    assign write_force[axis] = s9_b ? result_b : s10_accumulator[axis];

    // Clear writes take their zero from the accumulator, which keeps a gate off the write-data path
    always_ff @(posedge clk) begin
      if (rst | ~init_done | drain_valid)
        s10_accumulator[axis] <= 40'sd0;
      else
        s10_accumulator[axis] <= adder_result[axis];
      s11_forward[axis] <= write_force[axis];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      s10_write <= 1'b0;
    else
      s10_write <= s9_valid & ~s9_b & s9_update;
  end

  // i-force shares

  logic signed [39:0] s10_share_a [3];
  logic signed [39:0] s11_share_b [3];
  logic               s10_share_a_done;
  logic               s11_share_b_done;

  for (genvar axis = 0; axis < 3; axis++) begin : g_share
    logic signed [39:0] share;
    logic signed [40:0] difference;
    logic               from_a;
    logic               from_b;

    // One-hot selects of the share ahead of this axis's adder, registered a stage early in a
    // process of their own: from_a is ~first & ~s9_b and from_b is ~first & s9_b, where first
    // is the stage-9 pair's flag (s8_first a cycle earlier), which needs no register of its
    // own. Each drives this axis's 40 bits only, where the shared s9_b drove 610 loads and set
    // the worst setup path into the share registers (run 4, extracted, slow corner).
    always_ff @(posedge clk) begin
      from_a <= ~s8_first & (rst | ~s8_b);
      from_b <= ~s8_first & ~rst & s8_b;
    end

    assign share = ({40{from_b}} & s11_share_b[axis]) | ({40{from_a}} & s10_share_a[axis]);

    // The share is taken only for a valid pair
    a_share_select: assert property (@(posedge clk) disable iff (rst)
      s9_valid |-> from_a == (~$past(s8_first) & ~s9_b) && from_b == (~$past(s8_first) & s9_b));
    // share - high - low - round, as share + ~high + ~low + 1 + ~round
    assign difference = add3(41'(share), ~41'(s9_force_high[axis]), ~41'(s9_force_low[axis]), 1'b1, ~s9_round[axis]);

    always_ff @(posedge clk) begin
      if (s9_valid & ~s9_b)
        s10_share_a[axis] <= saturate_force(difference);
      if (s9_valid & s9_b)
        s11_share_b[axis] <= saturate_force(difference);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_share_a_done <= 1'b0;
      s11_share_b_done <= 1'b0;
    end else begin
      s10_share_a_done <= s9_valid & ~s9_b & s9_last;
      s11_share_b_done <= s9_valid & s9_b & s9_last;
    end
  end

  assign share_valid = s10_share_a_done | s11_share_b_done;
  assign share_b = s11_share_b_done;
  assign share_replica = s10_replica;
  assign share_force = s11_share_b_done ? {s11_share_b[2], s11_share_b[1], s11_share_b[0]}
                                        : {s10_share_a[2], s10_share_a[1], s10_share_a[0]};

  // Clear after reset

  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= 7'd0;
      init_done <= 1'b0;
    end else if (~init_done) begin
      clear_address <= clear_address + 7'd1;
      init_done <= clear_address == 7'd127;
    end
  end

  // Drain

  logic       drain_pending;
  logic [6:0] drain_pending_address;
  logic       drain_repeat;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_pending <= drain_valid;
      drain_data_valid <= drain_pending;
    end
  end

  // A second drain of the word cleared in the same cycle reads the old value, so it is replaced by zero
  always_ff @(posedge clk) begin
    drain_pending_address <= drain_address;
    drain_repeat <= drain_valid & drain_pending & (drain_address == drain_pending_address);
  end

  always_ff @(posedge clk) begin
    if (drain_pending)
      drain_force <= drain_repeat ? 120'd0 : {bank_force[2], bank_force[1], bank_force[0]};
  end

  // Force banks

  logic       bank_read_any;
  logic [6:0] bank_read_address;
  logic       bank_clear;
  logic       bank_write;
  logic [6:0] bank_write_address;
  logic [119:0] bank_write_force;

  assign bank_read_any = bank_read | drain_valid;
  assign bank_read_address = drain_valid ? drain_address : s7_address;
  assign bank_clear = ~init_done | drain_pending;
  assign bank_write = bank_clear | s10_write;
  assign bank_write_address = ~init_done ? clear_address : drain_pending ? drain_pending_address : s10_address;
  assign bank_write_force = {write_force[2], write_force[1], write_force[0]};

  rxf_regfile_128x64 u_frc_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (bank_read_any),
    .read_address  (bank_read_address),
    .read_data     (bank_a_data),
    .write         (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_force[63:0])
  );

  rxf_regfile_128x64 u_frc_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (bank_read_any),
    .read_address  (bank_read_address),
    .read_data     (bank_b_data),
    .write         (bank_write),
    .write_address (bank_write_address),
    .write_data    ({8'b0, bank_write_force[119:64]})
  );

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid
              | s6_valid | s7_valid | s8_valid | s9_valid | s10_valid;

  // Fixed read-to-write latency
  property write_latency;
    @(posedge clk) disable iff (rst)
      s10_write |-> $past(position_read, LATENCY_RW - 1) && (s10_address == $past(issue_address, LATENCY_RW - 1));
  endproperty

  property read_written_back;
    @(posedge clk) disable iff (rst)
      s10_write == $past(bank_read, 3);
  endproperty

  // A read of the word that is written on the same edge is replaced by the forward or, for a
  // second drain of one word, by zero
  property read_write_one_word;
    @(posedge clk) disable iff (rst)
      bank_read_any && bank_write && bank_read_address == bank_write_address
        |=> (s8_read && s8_forward_read) || (drain_pending && drain_repeat);
  endproperty

  // Caller rules
  property drain_while_idle;
    @(posedge clk) disable iff (rst)
      drain_valid |-> ~busy & ~issue_valid;
  endproperty

  property table_write_while_idle;
    @(posedge clk) disable iff (rst)
      table_write |-> ~busy & ~issue_valid;
  endproperty

  property issue_after_clear;
    @(posedge clk) disable iff (rst)
      issue_valid |-> init_done & ~load_valid;
  endproperty

  assert property (write_latency);
  assert property (read_written_back);
  assert property (read_write_one_word);
  assert property (drain_while_idle);
  assert property (table_write_while_idle);
  assert property (issue_after_clear);

endmodule
