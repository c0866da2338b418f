// Replica-exchange force unit
module rxf_unit #(
  parameter int PIPELINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [127:0] pos_data,

  output logic         frc_valid,
  input  logic         frc_ready,
  output logic [127:0] frc_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         ctl_irq,
  output logic         ctl_phase,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  if (PIPELINES != 2) begin : g_pipelines_check
    $error("rxf_unit is built for PIPELINES = 2 (j-slot dealing and 7-bit bank addresses)");
  end

  // Response fields on the control port: 32 read data and two read and two write response bits,
  // masked in groups of nine, each group from its own copy of the output enable
  localparam int RESPONSE_BITS = 36;
  localparam int FIELDS_PER_ENABLE = 9;
  localparam int DATA_ENABLES = RESPONSE_BITS / FIELDS_PER_ENABLE;

  // clocks and resets
  logic                        ctl_clk;
  logic                        phase;
  logic                        core_reset;
  logic                        status_core_reset;
  logic                        rst_pos_in;
  logic                        rst_scheduler;
  logic [PIPELINES-1:0]        rst_pipe;
  logic                        rst_frc_out;
  logic                        rst_energy;
  logic                        rst_swap;
  logic                        ctl_rst;
  logic                        ctl_rst_core;
  logic                        ctl_out_enable;
  logic [DATA_ENABLES-1:0]     ctl_data_enable;
  logic [RESPONSE_BITS-1:0]    response_fields;
  logic [RESPONSE_BITS-1:0]    response_mask;

  // control port
  logic                        axi_awready;
  logic                        axi_wready;
  logic                        axi_bvalid;
  logic                        axi_arready;
  logic                        axi_rvalid;
  logic                        axi_irq;
  logic [1:0]                  axi_bresp;
  logic [31:0]                 axi_rdata;
  logic [1:0]                  axi_rresp;
  logic [4:0]                  shift;
  logic [6:0]                  exp_shift;
  logic [3:0][15:0]            beta;
  logic [63:0][15:0]           exp_table;
  logic                        seed_request;
  logic [31:0]                 seed_value;
  logic                        table_request;
  logic [7:0]                  table_segment;
  logic [63:0]                 table_word;
  logic                        seed_done;
  logic                        table_done;
  logic                        table_error;

  // position input
  logic                        beat_valid;
  logic                        beat_ready;
  logic [1:0]                  beat_kind;
  logic [1:0]                  beat_replica;
  logic [103:0]                beat_atom;
  logic                        step_busy;
  logic                        status_busy;
  logic [4:0]                  step_shift;
  logic                        seq_error;

  // scheduler
  logic [3:0][6:0]             replica_count;
  logic                        core_ready;
  logic                        status_ready;
  logic                        credit_return;
  logic                        frc_clear;
  logic                        drain_start;
  logic                        drain_done;
  logic                        energy_quiet;
  logic                        energy_fold;
  logic                        swap_start;
  logic                        seed_load;
  logic [31:0]                 seed_load_value;

  // pipelines
  logic [PIPELINES-1:0]        init_done;
  logic [PIPELINES-1:0]        pipe_busy;
  logic [PIPELINES-1:0]        load_valid;
  logic [PIPELINES-1:0][6:0]   load_address;
  logic [PIPELINES-1:0][103:0] load_atom;
  logic [PIPELINES-1:0]        issue_valid;
  logic [PIPELINES-1:0]        issue_b;
  logic [PIPELINES-1:0]        issue_single;
  logic [PIPELINES-1:0]        issue_first;
  logic [PIPELINES-1:0]        issue_last;
  logic [PIPELINES-1:0][4:0]   issue_slot;
  logic [PIPELINES-1:0][1:0]   issue_replica;
  logic [PIPELINES-1:0][6:0]   issue_count;
  logic [PIPELINES-1:0][103:0] issue_atom_a;
  logic [PIPELINES-1:0][103:0] issue_atom_b;
  logic [PIPELINES-1:0]        table_write;
  logic [PIPELINES-1:0][7:0]   table_address;
  logic [PIPELINES-1:0][63:0]  table_data;
  logic [PIPELINES-1:0]        share_valid;
  logic [PIPELINES-1:0]        share_b;
  logic [PIPELINES-1:0][1:0]   share_replica;
  logic [PIPELINES-1:0][119:0] share_force;
  logic [PIPELINES-1:0]        energy_valid;
  logic [PIPELINES-1:0][1:0]   energy_replica;
  logic [PIPELINES-1:0][24:0]  energy_value;
  logic [PIPELINES-1:0]        drain_valid;
  logic [PIPELINES-1:0][6:0]   drain_address;
  logic [PIPELINES-1:0]        drain_data_valid;
  logic [PIPELINES-1:0][119:0] drain_force;

  // energy and swap
  logic [3:0][47:0]            step_energy;
  logic                        step_done;
  logic                        step_finish;
  logic [31:0]                 step_entry;
  logic [7:0]                  labels;
  logic [31:0]                 step_count;
  logic                        parity;
  logic [3:0][47:0]            energy;

  // The reserved position bits, the byte offsets, the protection bits and the write strobes have
  // no function, the scan inputs wait for scan insertion, and shares arrive in A, B order, so
  // share_b is not needed.
  logic                        unused_inputs;

  assign unused_inputs = ^{pos_data[127:108], s_axi_awaddr[1:0], s_axi_awprot, s_axi_araddr[1:0], s_axi_arprot,
                           s_axi_wstrb, scan_in, share_b};

  rxf_clock_reset #(
    .PIPELINES    (PIPELINES),
    .DATA_ENABLES (DATA_ENABLES)
  ) u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .test_mode      (test_mode),
    .ctl_clk        (ctl_clk),
    .phase          (phase),
    .core_reset     (core_reset),
    .status_core_reset (status_core_reset),
    .rst_pos_in     (rst_pos_in),
    .rst_scheduler  (rst_scheduler),
    .rst_pipe       (rst_pipe),
    .rst_frc_out    (rst_frc_out),
    .rst_energy     (rst_energy),
    .rst_swap       (rst_swap),
    .ctl_rst        (ctl_rst),
    .ctl_rst_core   (ctl_rst_core),
    .ctl_out_enable (ctl_out_enable),
    .ctl_data_enable (ctl_data_enable)
  );

  rxf_axi_regs u_axi_regs (
    .clk           (ctl_clk),
    .rst           (ctl_rst),
    .awvalid       (s_axi_awvalid),
    .awready       (axi_awready),
    .awaddr        (s_axi_awaddr[11:2]),
    .wvalid        (s_axi_wvalid),
    .wready        (axi_wready),
    .wdata         (s_axi_wdata),
    .bvalid        (axi_bvalid),
    .bready        (s_axi_bready),
    .bresp         (axi_bresp),
    .arvalid       (s_axi_arvalid),
    .arready       (axi_arready),
    .araddr        (s_axi_araddr[11:2]),
    .rvalid        (axi_rvalid),
    .rready        (s_axi_rready),
    .rdata         (axi_rdata),
    .rresp         (axi_rresp),
    .irq           (axi_irq),
    .core_busy     (status_busy),
    .core_ready    (status_ready),
    .core_reset    (status_core_reset),
    .parity        (parity),
    .step_count    (step_count),
    .labels        (labels),
    .energy        (energy),
    .step_done     (step_done),
    .step_entry    (step_entry),
    .seq_error     (seq_error),
    .seed_done     (seed_done),
    .table_done    (table_done),
    .table_error   (table_error),
    .shift         (shift),
    .exp_shift     (exp_shift),
    .beta          (beta),
    .exp_table     (exp_table),
    .seed_request  (seed_request),
    .seed_value    (seed_value),
    .table_request (table_request),
    .table_segment (table_segment),
    .table_word    (table_word)
  );

  // control port mask
  // The control outputs are forced low while the control logic is in reset, even when ctl_clk is stopped.
  assign s_axi_awready = axi_awready && ctl_out_enable;
  assign s_axi_wready = axi_wready && ctl_out_enable;
  assign s_axi_bvalid = axi_bvalid && ctl_out_enable;
  assign s_axi_arready = axi_arready && ctl_out_enable;
  assign s_axi_rvalid = axi_rvalid && ctl_out_enable;
  assign ctl_irq = axi_irq && ctl_out_enable;

  // Response fields are zero while their valid is low, so that no output is unknown after
  // reset: the read data register has no reset, and the write response is reset on ctl_clk,
  // which is stopped while both resets are asserted. Each group of FIELDS_PER_ENABLE fields
  // takes its own copy of the output enable, which equals ctl_out_enable in every cycle.
  assign response_fields = {axi_bresp, axi_rresp, axi_rdata};
  for (genvar i = 0; i < RESPONSE_BITS; i++) begin : g_response_mask
    assign response_mask[i] = (i >= 34 ? axi_bvalid : axi_rvalid) && ctl_data_enable[i / FIELDS_PER_ENABLE];
  end
  assign {s_axi_bresp, s_axi_rresp, s_axi_rdata} = response_fields & response_mask;
  assign ctl_phase = phase;

  rxf_pos_in u_pos_in (
    .clk           (clk),
    .rst           (rst_pos_in),
    .core_reset    (core_reset),
    .phase         (phase),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_data      (pos_data[107:0]),
    .core_ready    (core_ready),
    .step_finish   (step_finish),
    .shift         (shift),
    .replica_count (replica_count),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind     (beat_kind),
    .beat_replica  (beat_replica),
    .beat_atom     (beat_atom),
    .step_busy     (step_busy),
    .status_busy   (status_busy),
    .step_shift    (step_shift),
    .seq_error     (seq_error)
  );

  rxf_scheduler #(
    .PIPELINES (PIPELINES)
  ) u_scheduler (
    .clk             (clk),
    .rst             (rst_scheduler),
    .phase           (phase),
    .ctl_rst         (ctl_rst_core),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_kind       (beat_kind),
    .beat_replica    (beat_replica),
    .beat_atom       (beat_atom),
    .step_busy       (step_busy),
    .step_finish     (step_finish),
    .replica_count   (replica_count),
    .core_ready      (core_ready),
    .status_ready    (status_ready),
    .init_done       (init_done),
    .pipe_busy       (pipe_busy),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .load_atom       (load_atom),
    .issue_valid     (issue_valid),
    .issue_b         (issue_b),
    .issue_single    (issue_single),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_slot      (issue_slot),
    .issue_replica   (issue_replica),
    .issue_count     (issue_count),
    .issue_atom_a    (issue_atom_a),
    .issue_atom_b    (issue_atom_b),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .credit_return   (credit_return),
    .frc_clear       (frc_clear),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .energy_quiet    (energy_quiet),
    .energy_fold     (energy_fold),
    .swap_start      (swap_start),
    .seed_load       (seed_load),
    .seed_load_value (seed_load_value),
    .seed_request    (seed_request),
    .seed_value      (seed_value),
    .table_request   (table_request),
    .table_segment   (table_segment),
    .table_word      (table_word),
    .seed_done       (seed_done),
    .table_done      (table_done),
    .table_error     (table_error)
  );

  for (genvar p = 0; p < PIPELINES; p++) begin : pipe
    rxf_pair_pipe #(
      .PIPE (p)
    ) u_pipe (
      .clk              (clk),
      .rst              (rst_pipe[p]),
      .scan_en          (scan_en),
      .shift            (step_shift),
      .load_valid       (load_valid[p]),
      .load_address     (load_address[p]),
      .load_atom        (load_atom[p]),
      .issue_valid      (issue_valid[p]),
      .issue_b          (issue_b[p]),
      .issue_single     (issue_single[p]),
      .issue_first      (issue_first[p]),
      .issue_last       (issue_last[p]),
      .issue_slot       (issue_slot[p]),
      .issue_replica    (issue_replica[p]),
      .issue_count      (issue_count[p]),
      .issue_atom_a     (issue_atom_a[p]),
      .issue_atom_b     (issue_atom_b[p]),
      .share_valid      (share_valid[p]),
      .share_b          (share_b[p]),
      .share_replica    (share_replica[p]),
      .share_force      (share_force[p]),
      .energy_valid     (energy_valid[p]),
      .energy_replica   (energy_replica[p]),
      .energy_value     (energy_value[p]),
      .drain_valid      (drain_valid[p]),
      .drain_address    (drain_address[p]),
      .drain_data_valid (drain_data_valid[p]),
      .drain_force      (drain_force[p]),
      .table_write      (table_write[p]),
      .table_address    (table_address[p]),
      .table_data       (table_data[p]),
      .init_done        (init_done[p]),
      .busy             (pipe_busy[p])
    );
  end

  rxf_frc_out #(
    .PIPELINES (PIPELINES)
  ) u_frc_out (
    .clk              (clk),
    .rst              (rst_frc_out),
    .core_reset       (core_reset),
    .share_valid      (share_valid),
    .share_replica    (share_replica),
    .share_force      (share_force),
    .drain_start      (drain_start),
    .replica_count    (replica_count),
    .drain_done       (drain_done),
    .step_finish      (step_finish),
    .frc_clear        (frc_clear),
    .drain_valid      (drain_valid),
    .drain_address    (drain_address),
    .drain_data_valid (drain_data_valid),
    .drain_force      (drain_force),
    .credit_return    (credit_return),
    .frc_valid        (frc_valid),
    .frc_ready        (frc_ready),
    .frc_data         (frc_data)
  );

  rxf_energy #(
    .PIPELINES (PIPELINES)
  ) u_energy (
    .clk            (clk),
    .rst            (rst_energy),
    .energy_valid   (energy_valid),
    .energy_replica (energy_replica),
    .energy_value   (energy_value),
    .fold           (energy_fold),
    .step_finish    (step_finish),
    .energy_quiet   (energy_quiet),
    .step_energy    (step_energy)
  );

  rxf_swap u_swap (
    .clk         (clk),
    .rst         (rst_swap),
    .phase       (phase),
    .start       (swap_start),
    .step_energy (step_energy),
    .beta        (beta),
    .exp_table   (exp_table),
    .exp_shift   (exp_shift),
    .seed_load   (seed_load),
    .seed_value  (seed_load_value),
    .step_done   (step_done),
    .step_finish (step_finish),
    .step_entry  (step_entry),
    .labels      (labels),
    .step_count  (step_count),
    .parity      (parity),
    .energy      (energy)
  );

  assign scan_out = 8'd0;

endmodule
