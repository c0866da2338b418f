// Energy reduction: 48-bit saturating partial sums per pipeline and replica.
// Each pipeline's pair energies are added in arrival order. A sum is kept as its lower 24 bits,
// its upper 24 bits and a pending carry of the last add, which the upper half takes in the next
// cycle, so the loop holds only a 24-bit adder. At the step end the fold adds pipeline 1's sums
// into pipeline 0's, which then hold the replica energies until the step finishes.
module rxf_energy #(
  parameter int PIPELINES = 2
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [PIPELINES-1:0]       energy_valid,
  input  logic [PIPELINES-1:0][1:0]  energy_replica,
  input  logic [PIPELINES-1:0][24:0] energy_value,

  input  logic                       fold,
  input  logic                       step_finish,
  output logic                       energy_quiet,
  output logic [3:0][47:0]           step_energy
);

  if (PIPELINES != 2) begin : g_pipelines_check
    $error("rxf_energy folds exactly two pipelines and needs PIPELINES = 2");
  end

  localparam logic [23:0] HIGH_MAX = 24'h7F_FFFF;
  localparam logic [23:0] HIGH_MIN = 24'h80_0000;

  logic [23:0]                low [PIPELINES][4];
  logic [23:0]                high [PIPELINES][4];
  logic                       carry_up [PIPELINES][4];
  logic                       carry_down [PIPELINES][4];
  logic [23:0]                settled [PIPELINES][4];
  logic                       at_max [PIPELINES][4];
  logic                       at_min [PIPELINES][4];
  logic [PIPELINES-1:0]       input_valid;
  logic [PIPELINES-1:0][1:0]  input_replica;
  logic [PIPELINES-1:0][24:0] input_value;
  logic [PIPELINES-1:0][24:0] low_sum;
  logic [PIPELINES-1:0]       step_up;
  logic [PIPELINES-1:0]       step_down;
  logic [PIPELINES-1:0]       overflow;
  logic [PIPELINES-1:0]       underflow;
  logic [PIPELINES-1:0][23:0] high_next;
  logic [3:0][48:0]           fold_sum;
  logic [3:0]                 fold_overflow;
  logic [3:0]                 fold_underflow;
  logic [PIPELINES-1:0][3:0]  pending;

  // input registers
  // Pair energies come from both lanes, so they are registered here before the adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= energy_valid;
    end
    input_replica <= energy_replica;
    input_value <= energy_value;
  end

  // upper halves with their pending carry
  for (genvar p = 0; p < PIPELINES; p++) begin : g_settle
    for (genvar r = 0; r < 4; r++) begin : g_replica
      assign settled[p][r] = high[p][r] + {{23{carry_down[p][r]}}, carry_up[p][r] || carry_down[p][r]};
      assign at_max[p][r] = high[p][r] == HIGH_MAX - {23'd0, carry_up[p][r]} && !carry_down[p][r];
      assign at_min[p][r] = high[p][r] == HIGH_MIN + {23'd0, carry_down[p][r]} && !carry_up[p][r];
    end
  end

  // one lower adder per pipeline
  // The upper half moves by at most one, and the sum saturates exactly when it would step past
  // its largest or smallest value.
  for (genvar p = 0; p < PIPELINES; p++) begin : g_pipe
    assign low_sum[p] = {1'b0, low[p][input_replica[p]]} + {1'b0, input_value[p][23:0]};
    assign step_up[p] = low_sum[p][24] && !input_value[p][24];
    assign step_down[p] = !low_sum[p][24] && input_value[p][24];
    assign overflow[p] = step_up[p] && at_max[p][input_replica[p]];
    assign underflow[p] = step_down[p] && at_min[p][input_replica[p]];
    assign high_next[p] = settled[p][input_replica[p]];
  end

  // fold
  for (genvar r = 0; r < 4; r++) begin : g_fold
    assign fold_sum[r] = {high[0][r][23], high[0][r], low[0][r]} + {high[1][r][23], high[1][r], low[1][r]};
    assign fold_overflow[r] = !fold_sum[r][48] && fold_sum[r][47];
    assign fold_underflow[r] = fold_sum[r][48] && !fold_sum[r][47];
    assign step_energy[r] = {settled[0][r], low[0][r]};
  end

  // partial sums
  for (genvar r = 0; r < 4; r++) begin : g_replica

    for (genvar p = 0; p < PIPELINES; p++) begin : g_partial
      always_ff @(posedge clk) begin
        if (rst || step_finish) begin
          low[p][r] <= 24'd0;
          high[p][r] <= 24'd0;
          carry_up[p][r] <= 1'b0;
          carry_down[p][r] <= 1'b0;
        end else if (fold) begin
          if (p == 0) begin
            low[p][r] <= fold_overflow[r] ? 24'hFF_FFFF : fold_underflow[r] ? 24'd0 : fold_sum[r][23:0];
            high[p][r] <= fold_overflow[r] ? HIGH_MAX : fold_underflow[r] ? HIGH_MIN : fold_sum[r][47:24];
            carry_up[p][r] <= 1'b0;
            carry_down[p][r] <= 1'b0;
          end
        end else if (input_valid[p] && input_replica[p] == 2'(r)) begin
          low[p][r] <= overflow[p] ? 24'hFF_FFFF : underflow[p] ? 24'd0 : low_sum[p][23:0];
          high[p][r] <= overflow[p] ? HIGH_MAX : underflow[p] ? HIGH_MIN : high_next[p];
          carry_up[p][r] <= step_up[p] && !overflow[p];
          carry_down[p][r] <= step_down[p] && !underflow[p];
        end else begin
          high[p][r] <= settled[p][r];
          carry_up[p][r] <= 1'b0;
          carry_down[p][r] <= 1'b0;
        end
      end
    end
  end

  // quiet when every input has been added and every carry has settled
  for (genvar p = 0; p < PIPELINES; p++) begin : g_pending
    for (genvar r = 0; r < 4; r++) begin : g_replica
      assign pending[p][r] = carry_up[p][r] || carry_down[p][r];
    end
  end

  assign energy_quiet = input_valid == '0 && pending == '0;

  a_fold_quiet: assert property (@(posedge clk) rst || !fold || (energy_valid == '0 && energy_quiet));

endmodule
