// Swap unit: Metropolis test of neighbouring temperatures at the end of each step.
// Even steps test the temperature pairs (0, 1) and (2, 3), odd steps the pair (1, 2). For each
// pair a shift-and-add multiplier forms |(BETA[k] - BETA[k+1]) * (E[a] - E[b])| in sixteen
// cycles, and a negative product is accepted when the next xorshift32 output is below its exp
// table entry. Labels, energies, step count, log entry and step-done event are published at once.
module rxf_swap (
  input  logic              clk,
  input  logic              rst,
  input  logic              phase,

  input  logic              start,
  input  logic [3:0][47:0]  step_energy,
  input  logic [3:0][15:0]  beta,
  input  logic [63:0][15:0] exp_table,
  input  logic [6:0]        exp_shift,

  input  logic              seed_load,
  input  logic [31:0]       seed_value,

  output logic              step_done,
  output logic              step_finish,
  output logic [31:0]       step_entry,
  output logic [7:0]        labels,
  output logic [31:0]       step_count,
  output logic              parity,
  output logic [3:0][47:0]  energy
);

  localparam logic [31:0] SEED_DEFAULT = 32'h9E37_79B9;
  localparam logic [7:0]  LABELS_IDENTITY = 8'hE4;

  typedef enum logic [2:0] {
    SWAP_IDLE,
    SWAP_SELECT,
    SWAP_DIFFERENCE,
    SWAP_MAGNITUDE,
    SWAP_MULTIPLY,
    SWAP_INDEX,
    SWAP_DECIDE,
    SWAP_PUBLISH
  } swap_state_t;

  swap_state_t swap_state;

  logic [31:0] generator;
  logic [1:0]  pair_k;
  logic        pair_second;
  logic [7:0]  working_labels;
  logic [7:0]  swapped_labels;
  logic [1:0]  accept_flags;
  logic [1:0]  holder_a;
  logic [1:0]  holder_b;
  logic [47:0] energy_a;
  logic [47:0] energy_b;
  logic [15:0] beta_a;
  logic [15:0] beta_b;
  logic [48:0] energy_difference;
  logic [16:0] beta_difference;
  logic [47:0] energy_magnitude;
  logic [15:0] beta_magnitude;
  logic        negative;
  logic [47:0] multiplicand;
  logic [15:0] multiplier;
  logic [47:0] product_high;
  logic [48:0] partial_sum;
  logic [63:0] product;
  logic [3:0]  multiply_count;
  logic [63:0] product_shifted;
  logic [5:0]  exp_index;
  logic        accept;
  logic        publish;
  logic        step_done_previous;
  logic        phase_previous;
  logic [231:0] results_previous;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // labels after an accepted swap
  // Written with constant indices, because Yosys turns a variable part-select on the left into a
  // partly out-of-range read that simulators resolve differently.
  always_comb begin
    swapped_labels = working_labels;
    for (int r = 0; r < 4; r++) begin
      if (holder_a == 2'(r)) begin
        swapped_labels[2*r +: 2] = pair_k + 2'd1;
      end
      if (holder_b == 2'(r)) begin
        swapped_labels[2*r +: 2] = pair_k;
      end
    end
  end

  // holders of temperatures k and k+1
  always_comb begin
    holder_a = 2'd0;
    holder_b = 2'd0;
    for (int r = 0; r < 4; r++) begin
      if (working_labels[2*r +: 2] == pair_k) begin
        holder_a = 2'(r);
      end
      if (working_labels[2*r +: 2] == pair_k + 2'd1) begin
        holder_b = 2'(r);
      end
    end
  end

  assign energy_magnitude = 48'(energy_difference[48] ? -energy_difference : energy_difference);
  assign beta_magnitude = 16'(beta_difference[16] ? -beta_difference : beta_difference);
  assign partial_sum = {1'b0, product_high} + (multiplier[0] ? {1'b0, multiplicand} : 49'd0);
  assign product = {product_high, multiplier};
  assign product_shifted = product >> exp_shift;
  assign accept = !negative || generator[15:0] < exp_table[exp_index];
  assign publish = swap_state == SWAP_PUBLISH && !phase;
  assign parity = step_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_state <= SWAP_IDLE;
      generator <= SEED_DEFAULT;
    end else begin
      case (swap_state)
        SWAP_IDLE: begin
          if (seed_load) begin
            generator <= seed_value == 32'd0 ? SEED_DEFAULT : seed_value;
          end
          if (start) begin
            swap_state <= SWAP_SELECT;
          end
        end
        SWAP_SELECT: begin
          swap_state <= SWAP_DIFFERENCE;
        end
        SWAP_DIFFERENCE: begin
          swap_state <= SWAP_MAGNITUDE;
        end
        SWAP_MAGNITUDE: begin
          swap_state <= SWAP_MULTIPLY;
        end
        SWAP_MULTIPLY: begin
          if (multiply_count == 4'd15) begin
            swap_state <= SWAP_INDEX;
          end
        end
        SWAP_INDEX: begin
          generator <= xorshift(generator);
          swap_state <= SWAP_DECIDE;
        end
        SWAP_DECIDE: begin
          if (!parity && !pair_second) begin
            swap_state <= SWAP_SELECT;
          end else begin
            swap_state <= SWAP_PUBLISH;
          end
        end
        default: begin
          if (publish) begin
            swap_state <= SWAP_IDLE;
          end
        end
      endcase
    end
  end

  // pair evaluation
  always_ff @(posedge clk) begin
    case (swap_state)
      SWAP_IDLE: begin
        pair_k <= {1'b0, parity};
        pair_second <= 1'b0;
        working_labels <= labels;
        accept_flags <= 2'd0;
      end
      SWAP_SELECT: begin
        energy_a <= step_energy[holder_a];
        energy_b <= step_energy[holder_b];
        beta_a <= beta[pair_k];
        beta_b <= beta[pair_k + 2'd1];
      end
      SWAP_DIFFERENCE: begin
        energy_difference <= {energy_a[47], energy_a} - {energy_b[47], energy_b};
        beta_difference <= {1'b0, beta_a} - {1'b0, beta_b};
      end
      SWAP_MAGNITUDE: begin
        negative <= energy_difference != 49'd0 && beta_difference != 17'd0
                 && energy_difference[48] != beta_difference[16];
        multiplicand <= energy_magnitude;
        multiplier <= beta_magnitude;
        product_high <= 48'd0;
        multiply_count <= 4'd0;
      end
      SWAP_MULTIPLY: begin
        product_high <= partial_sum[48:1];
        multiplier <= {partial_sum[0], multiplier[15:1]};
        multiply_count <= multiply_count + 4'd1;
      end
      SWAP_INDEX: begin
        exp_index <= product_shifted[63:6] != 58'd0 ? 6'd63 : product_shifted[5:0];
      end
      SWAP_DECIDE: begin
        accept_flags[pair_second] <= accept;
        if (accept) begin
          working_labels <= swapped_labels;
        end
        pair_k <= pair_k + 2'd2;
        pair_second <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  // step results
  // They change on the clk edge that starts a phase-high cycle, together with the step-done
  // strobe, which then lasts one ctl_clk period. The control domain reads them, so a core reset
  // too clears them only on such an edge.
  always_ff @(posedge clk) begin
    if (!phase) begin
      step_done <= !rst && publish;
    end
    if (publish) begin
      step_entry <= {step_count[15:0], working_labels, 5'd0, parity, accept_flags};
    end
    if (rst) begin
      step_finish <= 1'b0;
      if (!phase) begin
        labels <= LABELS_IDENTITY;
        step_count <= 32'd0;
        energy <= '0;
      end
    end else begin
      step_finish <= publish;
      if (publish) begin
        labels <= working_labels;
        step_count <= step_count + 32'd1;
        energy <= step_energy;
      end
    end
  end

  always_ff @(posedge clk) begin
    step_done_previous <= step_done;
    phase_previous <= phase;
    results_previous <= {labels, step_count, energy};
  end

  // The published results do not change on an edge that ends a phase-high cycle (a ctl_clk edge).
  a_results_phase: assert property (@(posedge clk) !phase_previous
                                     || {labels, step_count, energy} == results_previous);

  a_step_done_phase: assert property (@(posedge clk) rst || phase || step_done == step_done_previous);
  a_step_done_once: assert property (@(posedge clk) rst || !phase || !(step_done && step_done_previous));
  a_seed_between: assert property (@(posedge clk) rst || !seed_load || swap_state == SWAP_IDLE);

endmodule
