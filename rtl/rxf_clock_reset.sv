// Reset registers, control clock divider and control clock phase.
// Both resets pass a register at the pin and then one register per destination unit. The divider
// toggles on every clk edge and stops only while both resets are low. The control-domain reset is
// built on clk and released two ctl_clk edges after ctl_rst_n rises and the divider runs.
module rxf_clock_reset #(
  parameter int PIPELINES = 2,
  parameter int DATA_ENABLES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ctl_rst_n,
  input  logic                 test_mode,

  output logic                 ctl_clk,
  output logic                 phase,

  output logic                 core_reset,
  output logic                 status_core_reset,
  output logic                 rst_pos_in,
  output logic                 rst_scheduler,
  output logic [PIPELINES-1:0] rst_pipe,
  output logic                 rst_frc_out,
  output logic                 rst_energy,
  output logic                 rst_swap,

  output logic                 ctl_rst,
  output logic                 ctl_rst_core,
  output logic                 ctl_out_enable,
  output logic [DATA_ENABLES-1:0] ctl_data_enable
);

  logic       rst_n_pin;
  logic       ctl_rst_n_pin;
  logic       stop_divider;
  logic       stop_divider_next;
  logic       divider;
  logic       divider_next;
  logic       ctl_reset_request;
  logic [1:0] ctl_edges;
  logic       ctl_rst_next;

  // pin registers
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    ctl_rst_n_pin <= ctl_rst_n;
  end

  assign core_reset = !rst_n_pin;

  // STATUS.CORE_RESET: the pin register's state, loaded only on the clk edges between two ctl_clk
  // edges, so the control domain reads the same value in a zero-delay simulation and in the layout.
  always_ff @(posedge clk) begin
    if (!phase) begin
      status_core_reset <= !rst_n_pin;
    end
  end

  // core reset, one copy per unit
  always_ff @(posedge clk) begin
    rst_pos_in <= !rst_n_pin;
    rst_scheduler <= !rst_n_pin;
    rst_frc_out <= !rst_n_pin;
    rst_energy <= !rst_n_pin;
    rst_swap <= !rst_n_pin;
  end

  // One register per pipeline, each in its own process, so that synthesis keeps them apart
  for (genvar p = 0; p < PIPELINES; p++) begin : g_rst_pipe
    always_ff @(posedge clk) begin
      rst_pipe[p] <= !rst_n_pin;
    end
  end

  // divider and phase
  // The phase register is high exactly in the clk cycles that end on a rising ctl_clk edge, and it
  // stays low while the divider is stopped, so it can be used to count real control edges.
  assign stop_divider_next = !rst_n_pin && !ctl_rst_n_pin;
  assign divider_next = !stop_divider && !divider;

  always_ff @(posedge clk) begin
    stop_divider <= stop_divider_next;
    divider <= divider_next;
    phase <= !divider_next && !stop_divider_next;
  end

  rxf_clock_mux u_ctl_clock_mux (
    .clk_func    (divider),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ctl_clk)
  );

  // control reset
  // ctl_rst and the output mask change only on the clk edge between two ctl_clk edges. In a
  // zero-delay simulation the control flops see the clk registers after that edge, and a signal
  // that is stable across every ctl_clk edge is seen alike in simulation and in silicon.
  assign ctl_rst_next = ctl_reset_request || ctl_edges != 2'd2;

  always_ff @(posedge clk) begin
    ctl_reset_request <= !ctl_rst_n_pin;
    if (ctl_reset_request) begin
      ctl_edges <= 2'd0;
    end else if (phase && ctl_edges != 2'd2) begin
      ctl_edges <= ctl_edges + 2'd1;
    end
    if (!phase) begin
      ctl_rst <= ctl_rst_next;
      ctl_rst_core <= ctl_rst_next;
      ctl_out_enable <= !ctl_rst_next;
    end
  end

  // Copies of the output enable for the response field masks, one register each in its own
  // process, so that synthesis keeps them apart. Each copy drives a few output pins, which keeps
  // the path from the clk register to the control port budget short.
  for (genvar e = 0; e < DATA_ENABLES; e++) begin : g_data_enable
    always_ff @(posedge clk) begin
      if (!phase) begin
        ctl_data_enable[e] <= !ctl_rst_next;
      end
    end
  end

  // CORE_RESET's copy does not change on an edge that ends a phase-high cycle (a ctl_clk edge).
  logic phase_previous;
  logic status_core_reset_previous;

  always_ff @(posedge clk) begin
    phase_previous <= phase;
    status_core_reset_previous <= status_core_reset;
  end

  a_status_core_reset_phase: assert property (@(posedge clk) !phase_previous
                                               || status_core_reset == status_core_reset_previous);

endmodule
