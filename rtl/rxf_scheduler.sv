// Context scheduler: step phases, j-slot dealing, i-atom pairing and sweep issue.
// The m-th j-atom of a replica goes to pipeline m mod 2 at local slot m div 2. An i-atom waits
// until a second one of its replica arrives, and the pair joins a two-entry sweep queue; at the
// step end the atoms still waiting join it alone, replica 0 first. The issue sequencer drives all
// pipelines in lock step and starts the next sweep on the cycle after the last one whenever the
// force output has room for its i-forces, then the step ends with the drain and the swap.
module rxf_scheduler #(
  parameter int PIPELINES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        phase,
  input  logic                        ctl_rst,

  // beats from the position port
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [1:0]                  beat_kind,
  input  logic [1:0]                  beat_replica,
  input  logic [103:0]                beat_atom,
  input  logic                        step_busy,
  input  logic                        step_finish,
  output logic [3:0][6:0]             replica_count,
  output logic                        core_ready,
  output logic                        status_ready,

  // pipelines
  input  logic [PIPELINES-1:0]        init_done,
  input  logic [PIPELINES-1:0]        pipe_busy,
  output logic [PIPELINES-1:0]        load_valid,
  output logic [PIPELINES-1:0][6:0]   load_address,
  output logic [PIPELINES-1:0][103:0] load_atom,
  output logic [PIPELINES-1:0]        issue_valid,
  output logic [PIPELINES-1:0]        issue_b,
  output logic [PIPELINES-1:0]        issue_single,
  output logic [PIPELINES-1:0]        issue_first,
  output logic [PIPELINES-1:0]        issue_last,
  output logic [PIPELINES-1:0][4:0]   issue_slot,
  output logic [PIPELINES-1:0][1:0]   issue_replica,
  output logic [PIPELINES-1:0][6:0]   issue_count,
  output logic [PIPELINES-1:0][103:0] issue_atom_a,
  output logic [PIPELINES-1:0][103:0] issue_atom_b,
  output logic [PIPELINES-1:0]        table_write,
  output logic [PIPELINES-1:0][7:0]   table_address,
  output logic [PIPELINES-1:0][63:0]  table_data,

  // force output
  input  logic                        credit_return,
  input  logic                        frc_clear,
  output logic                        drain_start,
  input  logic                        drain_done,

  // energy and swap
  input  logic                        energy_quiet,
  output logic                        energy_fold,
  output logic                        swap_start,
  output logic                        seed_load,
  output logic [31:0]                 seed_load_value,

  // requests from the control domain
  input  logic                        seed_request,
  input  logic [31:0]                 seed_value,
  input  logic                        table_request,
  input  logic [7:0]                  table_segment,
  input  logic [63:0]                 table_word,
  output logic                        seed_done,
  output logic                        table_done,
  output logic                        table_error
);

  if (PIPELINES != 2) begin : g_pipelines_check
    $error("rxf_scheduler deals j-slots by parity and needs PIPELINES = 2");
  end

  localparam logic [1:0] KIND_J = 2'd0;
  localparam logic [1:0] KIND_I = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [2:0] POOL = 3'd4;

  typedef enum logic [2:0] {
    STEP_RUN,
    STEP_LONE,
    STEP_WAIT,
    STEP_DRAIN,
    STEP_SWAP
  } step_state_t;

  step_state_t       step_state;

  logic              take_j;
  logic              take_i;
  logic              take_end;
  logic              partner_waiting;
  logic [5:0]        load_slot;

  logic [3:0]        waiting_valid;
  logic [3:0][103:0] waiting_atom;
  logic              lone_found;
  logic [1:0]        lone_replica;
  logic              lone_push;

  logic [1:0]        queue_replica [2];
  logic              queue_single [2];
  logic [103:0]      queue_atom_a [2];
  logic [103:0]      queue_atom_b [2];
  logic              queue_head;
  logic [1:0]        queue_count;
  logic              queue_push;
  logic              queue_tail;
  logic [1:0]        push_replica;

  logic              issue_active;
  logic [4:0]        issue_k;
  logic              issue_phase_b;
  logic              issue_is_single;
  logic [4:0]        issue_last_k;
  logic              active_next;
  logic [4:0]        k_next;
  logic              phase_b_next;
  logic              single_next;
  logic [4:0]        last_k_next;
  logic              sweep_end;
  logic              start;
  logic [2:0]        head_need;
  logic [1:0]        head_replica;
  logic [6:0]        head_count;
  logic [2:0]        credits;

  logic              wait_done;

  logic              seed_seen;
  logic              seed_take;
  logic              seed_pending;
  logic              seed_done_previous;
  logic              status_ready_previous;
  logic              table_seen;
  logic              table_take;
  logic              table_pending;
  logic              table_fail;
  logic              table_done_previous;

  // beats
  assign partner_waiting = waiting_valid[beat_replica];
  assign beat_ready = step_state == STEP_RUN && (beat_kind != KIND_I || !partner_waiting || queue_count != 2'd2);
  assign take_j = beat_valid && beat_ready && beat_kind == KIND_J;
  assign take_i = beat_valid && beat_ready && beat_kind == KIND_I;
  assign take_end = beat_valid && beat_ready && beat_kind == KIND_END;
  assign load_slot = 6'(replica_count[beat_replica]);

  // j-slot dealing
  always_ff @(posedge clk) begin
    if (rst) begin
      replica_count <= '0;
    end else if (step_state == STEP_SWAP && step_finish) begin
      replica_count <= '0;
    end else if (take_j) begin
      replica_count[beat_replica] <= replica_count[beat_replica] + 7'd1;
    end
  end

  for (genvar p = 0; p < PIPELINES; p++) begin : g_load
    always_ff @(posedge clk) begin
      if (rst) begin
        load_valid[p] <= 1'b0;
      end else begin
        load_valid[p] <= take_j && load_slot[0] == 1'(p);
      end
      load_address[p] <= {beat_replica, load_slot[5:1]};
      load_atom[p] <= beat_atom;
    end
  end

  // pairing
  always_comb begin
    lone_found = 1'b1;
    lone_replica = 2'd3;
    if (waiting_valid[0]) begin
      lone_replica = 2'd0;
    end else if (waiting_valid[1]) begin
      lone_replica = 2'd1;
    end else if (waiting_valid[2]) begin
      lone_replica = 2'd2;
    end else if (!waiting_valid[3]) begin
      lone_found = 1'b0;
    end
  end

  assign lone_push = step_state == STEP_LONE && lone_found && queue_count != 2'd2;
  assign queue_push = (take_i && partner_waiting) || lone_push;
  assign push_replica = lone_push ? lone_replica : beat_replica;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 4'd0;
    end else begin
      if (take_i) begin
        waiting_valid[beat_replica] <= !partner_waiting;
      end
      if (lone_push) begin
        waiting_valid[lone_replica] <= 1'b0;
      end
    end
    if (take_i && !partner_waiting) begin
      waiting_atom[beat_replica] <= beat_atom;
    end
  end

  // sweep queue
  assign queue_tail = queue_head ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_replica[queue_tail] <= push_replica;
      queue_single[queue_tail] <= lone_push;
      queue_atom_a[queue_tail] <= waiting_atom[push_replica];
      queue_atom_b[queue_tail] <= beat_atom;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_head <= queue_head ^ start;
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, start};
    end
  end

  // issue sequencer
  // A paired sweep runs (k, A), (k, B) for k = 0 to L-1 and a single sweep runs k = 0 to L-1,
  // with L = max(1, ceil(n/2)) for the n j-atoms of the replica.
  assign head_replica = queue_replica[queue_head];
  assign head_count = replica_count[head_replica];
  assign head_need = queue_single[queue_head] ? 3'd1 : 3'd2;
  assign sweep_end = issue_active && issue_k == issue_last_k && (issue_is_single || issue_phase_b);
  assign start = (!issue_active || sweep_end) && queue_count != 2'd0 && credits >= head_need && frc_clear;

  always_comb begin
    active_next = issue_active;
    k_next = issue_k;
    phase_b_next = issue_phase_b;
    single_next = issue_is_single;
    last_k_next = issue_last_k;
    if (start) begin
      active_next = 1'b1;
      k_next = 5'd0;
      phase_b_next = 1'b0;
      single_next = queue_single[queue_head];
      last_k_next = head_count == 7'd0 ? 5'd0 : 5'((head_count - 7'd1) >> 1);
    end else if (sweep_end) begin
      active_next = 1'b0;
      phase_b_next = 1'b0;
    end else if (issue_active && !issue_is_single && !issue_phase_b) begin
      phase_b_next = 1'b1;
    end else if (issue_active) begin
      phase_b_next = 1'b0;
      k_next = issue_k + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_k <= 5'd0;
      issue_phase_b <= 1'b0;
      issue_is_single <= 1'b0;
      issue_last_k <= 5'd0;
      credits <= POOL;
    end else begin
      issue_active <= active_next;
      issue_k <= k_next;
      issue_phase_b <= phase_b_next;
      issue_is_single <= single_next;
      issue_last_k <= last_k_next;
      credits <= credits - (start ? head_need : 3'd0) + {2'd0, credit_return};
    end
  end

  for (genvar p = 0; p < PIPELINES; p++) begin : g_issue
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_valid[p] <= 1'b0;
      end else begin
        issue_valid[p] <= active_next;
      end
      issue_b[p] <= phase_b_next;
      issue_single[p] <= single_next;
      issue_first[p] <= k_next == 5'd0;
      issue_last[p] <= k_next == last_k_next;
      issue_slot[p] <= k_next;
      if (start) begin
        issue_replica[p] <= head_replica;
        issue_count[p] <= head_count;
        issue_atom_a[p] <= queue_atom_a[queue_head];
        issue_atom_b[p] <= queue_atom_b[queue_head];
      end
    end
  end

  // step phases
  assign wait_done = !issue_active && queue_count == 2'd0 && credits == POOL && pipe_busy == '0 && energy_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_state <= STEP_RUN;
      drain_start <= 1'b0;
      energy_fold <= 1'b0;
      swap_start <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      energy_fold <= 1'b0;
      swap_start <= 1'b0;
      core_ready <= &init_done;
      case (step_state)
        STEP_RUN: begin
          if (take_end) begin
            step_state <= STEP_LONE;
          end
        end
        STEP_LONE: begin
          if (!lone_found) begin
            step_state <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (wait_done) begin
            step_state <= STEP_DRAIN;
            drain_start <= 1'b1;
            energy_fold <= 1'b1;
          end
        end
        STEP_DRAIN: begin
          if (drain_done) begin
            step_state <= STEP_SWAP;
            swap_start <= 1'b1;
          end
        end
        default: begin
          if (step_finish) begin
            step_state <= STEP_RUN;
          end
        end
      endcase
    end
  end

  // table writes from the control domain
  // Requests are sampled only at the end of a phase-high cycle, where they are stable, and a
  // request is taken once until it has been seen low again.
  assign table_take = phase && table_request && !ctl_rst && !table_seen && core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_seen <= 1'b0;
      table_pending <= 1'b0;
    end else if (phase) begin
      table_seen <= table_request && !ctl_rst && (table_seen || table_take);
      table_pending <= table_pending || table_take;
    end else begin
      table_pending <= 1'b0;
    end
  end

  // The done strobes change, even in reset, only between two ctl_clk edges.
  always_ff @(posedge clk) begin
    if (table_take) begin
      table_fail <= step_busy;
    end
    if (!phase) begin
      table_done <= !rst && table_pending;
    end
    if (!phase && table_pending) begin
      table_error <= table_fail;
    end
  end

  for (genvar p = 0; p < PIPELINES; p++) begin : g_table
    always_ff @(posedge clk) begin
      if (rst) begin
        table_write[p] <= 1'b0;
      end else begin
        table_write[p] <= table_take && !step_busy;
      end
      table_address[p] <= table_segment;
      table_data[p] <= table_word;
    end
  end

  // seed loads from the control domain
  // A seed is never taken while the swap evaluates, so it lands between two evaluations.
  assign seed_take = phase && seed_request && !ctl_rst && !seed_seen && step_state != STEP_SWAP;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_seen <= 1'b0;
      seed_pending <= 1'b0;
      seed_load <= 1'b0;
    end else begin
      seed_load <= seed_take;
      if (phase) begin
        seed_seen <= seed_request && !ctl_rst && (seed_seen || seed_take);
        seed_pending <= seed_pending || seed_take;
      end else begin
        seed_pending <= 1'b0;
      end
    end
    if (!phase) begin
      seed_done <= !rst && seed_pending;
    end
    seed_load_value <= seed_value;
  end

  // STATUS.READY: a copy of core_ready that loads only on the clk edges between two ctl_clk edges,
  // so the control domain reads the same value in a zero-delay simulation and in the layout.
  always_ff @(posedge clk) begin
    if (!phase) begin
      status_ready <= core_ready;
    end
  end

  // event checks
  always_ff @(posedge clk) begin
    seed_done_previous <= seed_done;
    table_done_previous <= table_done;
    status_ready_previous <= status_ready;
  end

  a_status_ready_phase: assert property (@(posedge clk) rst || phase || status_ready == status_ready_previous);
  a_seed_take_phase: assert property (@(posedge clk) rst || !seed_take || (phase && seed_request && !ctl_rst));
  a_seed_done_phase: assert property (@(posedge clk) rst || phase || seed_done == seed_done_previous);
  a_seed_done_once: assert property (@(posedge clk) rst || !phase || !(seed_done && seed_done_previous));
  a_table_take_phase: assert property (@(posedge clk) rst || !table_take || (phase && table_request && !ctl_rst));
  a_table_done_phase: assert property (@(posedge clk) rst || phase || table_done == table_done_previous);
  a_table_done_once: assert property (@(posedge clk) rst || !phase || !(table_done && table_done_previous));
  a_table_idle: assert property (@(posedge clk) rst || !table_write[0] || (!issue_valid[0] && pipe_busy == '0));
  a_credits: assert property (@(posedge clk) rst || credits <= POOL);

endmodule
