// Force port: i-force reduction, the i-force pool, the j-force drain and the output register.
// Every pipeline delivers its share of an i-force in the same cycle, and the shares are added per
// axis with 40-bit saturation into a four-entry pool that keeps issue order. After the step's last
// i-force the drain reads each held j-force word, replica by replica in slot order, through the
// same pool. The step-end beat follows once the swap has published the step's results, and the
// next step's drain waits until that beat has its pool entry.
module rxf_frc_out #(
  parameter int PIPELINES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        core_reset,

  // i-force shares
  input  logic [PIPELINES-1:0]        share_valid,
  input  logic [PIPELINES-1:0][1:0]   share_replica,
  input  logic [PIPELINES-1:0][119:0] share_force,

  // j-force drain
  input  logic                        drain_start,
  input  logic [3:0][6:0]             replica_count,
  output logic                        drain_done,
  input  logic                        step_finish,
  output logic                        frc_clear,
  output logic [PIPELINES-1:0]        drain_valid,
  output logic [PIPELINES-1:0][6:0]   drain_address,
  input  logic [PIPELINES-1:0]        drain_data_valid,
  input  logic [PIPELINES-1:0][119:0] drain_force,

  output logic                        credit_return,

  // force port
  output logic                        frc_valid,
  input  logic                        frc_ready,
  output logic [127:0]                frc_data
);

  if (PIPELINES != 2) begin : g_pipelines_check
    $error("rxf_frc_out reads j-slots by parity and needs PIPELINES = 2");
  end

  localparam logic [1:0] KIND_J = 2'd0;
  localparam logic [1:0] KIND_I = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [2:0] DEPTH = 3'd4;

  logic [123:0]                pool [4];
  logic [1:0]                  pool_head;
  logic [2:0]                  pool_count;
  logic [1:0]                  pool_tail;
  logic                        pool_write;
  logic [123:0]                pool_entry;
  logic                        pool_pop;

  logic                        input_valid;
  logic [1:0]                  input_replica;
  logic [PIPELINES-1:0][119:0] input_force;
  logic [119:0]                share_sum;
  logic                        drain_arrival;
  logic [119:0]                drain_word;

  logic                        drain_active;
  logic                        drain_reads_done;
  logic [1:0]                  drain_replica;
  logic [6:0]                  drain_slot;
  logic                        slot_live;
  logic                        drain_room;
  logic                        drain_hold;
  logic                        drain_issue;
  logic [2:0]                  drain_inflight;
  logic                        end_pending;
  logic                        end_write;
  logic [2:0]                  other_count;
  logic                        other_pop;
  logic [1:0]                  tag_issue;
  logic [1:0]                  tag_wait;
  logic [1:0]                  tag_arrival;

  function automatic logic [39:0] add_saturate(input logic [39:0] left, input logic [39:0] right);
    logic [40:0] sum;
    sum = {left[39], left} + {right[39], right};
    if (sum[40] != sum[39]) begin
      return sum[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end
    return sum[39:0];
  endfunction

  // i-force reduction
  // The shares come from both lanes and are registered before the adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= share_valid[0];
    end
    input_replica <= share_replica[0];
    input_force <= share_force;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign share_sum[axis*40 +: 40] = add_saturate(input_force[0][axis*40 +: 40], input_force[1][axis*40 +: 40]);
  end

  // drain data
  always_comb begin
    drain_arrival = 1'b0;
    drain_word = drain_force[0];
    for (int p = 0; p < PIPELINES; p++) begin
      if (drain_data_valid[p]) begin
        drain_arrival = 1'b1;
        drain_word = drain_force[p];
      end
    end
  end

  // pool
  // Every writer counts against the pool's room: i-forces through the scheduler's credits, drain
  // reads by an entry reserved for every read in flight (a read also clears the word), and a
  // step's step-end entry while it waits. Credits cover only i-forces, so the scheduler starts no
  // sweep while the pool holds j-force or step-end entries (frc_clear low).
  assign pool_tail = pool_head + pool_count[1:0];
  assign pool_pop = pool_count != 3'd0 && (!frc_valid || frc_ready);
  assign pool_write = input_valid || drain_arrival || end_write;
  assign other_pop = pool_pop && pool[pool_head][123:122] != KIND_I;

  always_comb begin
    if (input_valid) begin
      pool_entry = {KIND_I, input_replica, share_sum};
    end else if (drain_arrival) begin
      pool_entry = {KIND_J, tag_arrival, drain_word};
    end else begin
      pool_entry = {KIND_END, 2'd0, 120'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (pool_write) begin
      pool[pool_tail] <= pool_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_head <= 2'd0;
      pool_count <= 3'd0;
    end else begin
      pool_head <= pool_head + {1'b0, pool_pop};
      pool_count <= pool_count + {2'd0, pool_write} - {2'd0, pool_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      other_count <= 3'd0;
      end_pending <= 1'b0;
      frc_clear <= 1'b1;
    end else begin
      other_count <= other_count + {2'd0, drain_arrival || end_write} - {2'd0, other_pop};
      end_pending <= (end_pending && !end_write) || step_finish;
      frc_clear <= !drain_active && !end_pending && !step_finish && other_count == 3'd0 && !drain_arrival;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst || core_reset) begin
      frc_valid <= 1'b0;
      frc_data <= 128'd0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= frc_valid && frc_ready && frc_data[123:122] == KIND_I;
      if (pool_pop) begin
        frc_valid <= 1'b1;
        frc_data <= {4'd0, pool[pool_head]};
      end else if (frc_ready) begin
        frc_valid <= 1'b0;
      end
    end
  end

  // drain sequencer
  // A step's step-end entry goes into the pool ahead of the next step's j-forces, so the drain
  // holds (no read, no replica advance, no done) from the step's finish until that entry is
  // written. The next step's swap waits for its drain to be done, so a step finishes only after
  // the step before it has written its step-end entry, and each step keeps its own step-end beat.
  assign drain_hold = end_pending || step_finish;
  assign slot_live = drain_slot < replica_count[drain_replica];
  assign drain_room = {1'b0, pool_count} + {1'b0, drain_inflight} + {3'd0, end_pending} < {1'b0, DEPTH};
  assign drain_issue = drain_active && !drain_hold && !drain_reads_done && slot_live && drain_room;
  assign end_write = end_pending && {1'b0, pool_count} + {1'b0, drain_inflight} < {1'b0, DEPTH};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_reads_done <= 1'b0;
      drain_replica <= 2'd0;
      drain_slot <= 7'd0;
      drain_inflight <= 3'd0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      drain_inflight <= drain_inflight + {2'd0, drain_issue} - {2'd0, drain_arrival};
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_reads_done <= 1'b0;
        drain_replica <= 2'd0;
        drain_slot <= 7'd0;
      end else if (drain_active && !drain_hold && drain_reads_done && drain_inflight == 3'd0) begin
        drain_active <= 1'b0;
        drain_done <= 1'b1;
      end else if (drain_issue) begin
        drain_slot <= drain_slot + 7'd1;
      end else if (drain_active && !drain_hold && !drain_reads_done && !slot_live) begin
        drain_slot <= 7'd0;
        drain_replica <= drain_replica + 2'd1;
        drain_reads_done <= drain_replica == 2'd3;
      end
    end
  end

  for (genvar p = 0; p < PIPELINES; p++) begin : g_drain
    always_ff @(posedge clk) begin
      if (rst) begin
        drain_valid[p] <= 1'b0;
      end else begin
        drain_valid[p] <= drain_issue && drain_slot[0] == 1'(p);
      end
      drain_address[p] <= {drain_replica, drain_slot[5:1]};
    end
  end

  // Read data returns two cycles after drain_valid, so the replica tag follows in a matching line.
  always_ff @(posedge clk) begin
    tag_issue <= drain_replica;
    tag_wait <= tag_issue;
    tag_arrival <= tag_wait;
  end

  a_share_lock_step: assert property (@(posedge clk) rst || share_valid == '0 || share_valid == '1);
  a_share_replica: assert property (@(posedge clk) rst || !share_valid[0] || share_replica == {PIPELINES{share_replica[0]}});
  a_pool_room: assert property (@(posedge clk) rst || !pool_write || pool_count != DEPTH || pool_pop);
  a_one_source: assert property (@(posedge clk) rst || !(input_valid && (drain_arrival || end_write)));
  a_end_alone: assert property (@(posedge clk) rst || !(drain_arrival && end_write));
  a_end_once: assert property (@(posedge clk) rst || !(step_finish && end_pending && !end_write));
  a_share_clear: assert property (@(posedge clk) rst || !input_valid || other_count == 3'd0);

endmodule
