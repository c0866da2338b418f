// Position port: two-entry skid buffer, beat decode and the discard rules.
// pos_ready comes from a register and falls after a step-end beat is accepted until the step's
// swap is complete. Beats that the step cannot hold are dropped at the buffer head and raise a
// sequence error event towards the control domain.
module rxf_pos_in (
  input  logic            clk,
  input  logic            rst,
  input  logic            core_reset,
  input  logic            phase,

  input  logic            pos_valid,
  output logic            pos_ready,
  input  logic [107:0]    pos_data,

  input  logic            core_ready,
  input  logic            step_finish,
  input  logic [4:0]      shift,
  input  logic [3:0][6:0] replica_count,

  output logic            beat_valid,
  input  logic            beat_ready,
  output logic [1:0]      beat_kind,
  output logic [1:0]      beat_replica,
  output logic [103:0]    beat_atom,

  output logic            step_busy,
  output logic            status_busy,
  output logic [4:0]      step_shift,
  output logic            seq_error
);

  localparam logic [1:0] KIND_J = 2'd0;
  localparam logic [1:0] KIND_I = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  logic [107:0] entry [2];
  logic         head;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         accept;
  logic         accept_end;
  logic         pop;
  logic         discard;
  logic [107:0] head_entry;
  logic         end_hold;
  logic         end_hold_next;
  logic         compute_phase;
  logic         error_pending;
  logic         seq_error_previous;
  logic         status_busy_previous;

  // buffer
  assign accept = pos_valid && pos_ready;
  assign accept_end = accept && pos_data[107:106] == KIND_END;
  assign head_entry = entry[head];

  assign beat_kind = head_entry[107:106];
  assign beat_replica = head_entry[105:104];
  assign beat_atom = head_entry[103:0];

  assign discard = count != 2'd0
                && (beat_kind == KIND_RESERVED
                 || (beat_kind == KIND_J && (compute_phase || replica_count[beat_replica] == 7'd64)));
  assign beat_valid = count != 2'd0 && !discard;
  assign pop = discard || (beat_valid && beat_ready);
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign end_hold_next = (end_hold && !step_finish) || accept_end;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[head ^ count[0]] <= pos_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
      count <= 2'd0;
    end else begin
      head <= head ^ pop;
      count <= count_next;
    end
  end

  // pos_ready
  // The pin register of rst_n drops pos_ready one cycle before the unit's own reset copy does.
  always_ff @(posedge clk) begin
    if (rst || core_reset) begin
      pos_ready <= 1'b0;
    end else begin
      pos_ready <= core_ready && !end_hold_next && count_next != 2'd2;
    end
  end

  // step state
  always_ff @(posedge clk) begin
    if (rst) begin
      end_hold <= 1'b0;
      step_busy <= 1'b0;
      step_shift <= 5'd0;
      compute_phase <= 1'b0;
    end else begin
      end_hold <= end_hold_next;
      if (accept && !step_busy) begin
        step_busy <= 1'b1;
        step_shift <= shift;
      end
      if (beat_valid && beat_ready && beat_kind == KIND_I) begin
        compute_phase <= 1'b1;
      end
      if (step_finish) begin
        step_busy <= 1'b0;
        compute_phase <= 1'b0;
      end
    end
  end

  // STATUS.BUSY: a copy of step_busy that loads only on the clk edges between two ctl_clk edges,
  // so the control domain reads the same value in a zero-delay simulation and in the layout.
  always_ff @(posedge clk) begin
    if (!phase) begin
      status_busy <= step_busy;
    end
  end

  // sequence error event
  // The strobe changes only on the clk edge that starts a phase-high cycle and lasts one ctl_clk
  // period, so the control domain samples it exactly once. Two strobes are a period apart.
  always_ff @(posedge clk) begin
    if (rst || (!phase && !seq_error)) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= error_pending || discard;
    end
  end

  // Even the reset acts on the strobe only between two ctl_clk edges.
  always_ff @(posedge clk) begin
    if (!phase) begin
      seq_error <= !rst && !seq_error && (error_pending || discard);
    end
  end

  always_ff @(posedge clk) begin
    seq_error_previous <= seq_error;
    status_busy_previous <= status_busy;
  end

  a_seq_error_phase: assert property (@(posedge clk) rst || phase || seq_error == seq_error_previous);
  a_status_busy_phase: assert property (@(posedge clk) rst || phase || status_busy == status_busy_previous);
  a_seq_error_once: assert property (@(posedge clk) rst || !phase || !(seq_error && seq_error_previous));

endmodule
