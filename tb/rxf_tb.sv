// Self-checking top-level testbench of rxf_unit
module rxf_tb;

  // Limits
  localparam longint RUN_LIMIT = 400000;
  localparam longint WAIT_LIMIT = 60000;
  localparam int ERROR_LIMIT = 10;
  localparam longint INITIAL_RESET_CYCLES = 8;

  // A reset has acted on every output register by its fourth edge (pin register, group stage, output register)
  localparam longint RESET_ACTS = 4;
  localparam longint CLEAR_CYCLES = 128;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SEED = 12'h014;
  localparam logic [11:0] ADDRESS_BETA = 12'h030;
  localparam logic [11:0] ADDRESS_TABLE_LO = 12'h800;
  localparam logic [11:0] ADDRESS_TABLE_HI = 12'h804;
  localparam logic [31:0] ID_VALUE = 32'h5258_4603;

  localparam logic [127:0] STEP_END_POSITION = 128'h2 << 106;
  localparam logic [127:0] STEP_END_FORCE = 128'h2 << 122;

  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_CONTROL = 2;
  localparam int DOMAIN_BOTH = 3;

  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_POSITION = 1;
  localparam int TRIGGER_FORCE = 2;
  localparam int TRIGGER_CYCLE = 3;
  localparam int TRIGGER_SWEEP = 4;

  localparam int STREAM_POSITION = 0;
  localparam int STREAM_FORCE = 1;
  localparam int STREAM_CONTROL = 2;

  localparam int READY_OWN = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_PULSE = 2;
  localparam int PULSE_LOW_MIN = 4;
  localparam int PULSE_LOW_MAX = 40;
  localparam int PULSE_MISS_LIMIT = 32;

  // A timed reset or step starts this many cycles after its line, so reads can be placed before it
  localparam longint TIMED_LEAD = 24;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         pos_valid = 1'b0;
  logic         pos_ready;
  logic [127:0] pos_data = '0;
  logic         frc_valid;
  logic         frc_ready = 1'b0;
  logic [127:0] frc_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         ctl_irq;
  logic         ctl_phase;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rxf_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_data      (pos_data),
    .frc_valid     (frc_valid),
    .frc_ready     (frc_ready),
    .frc_data      (frc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .ctl_irq       (ctl_irq),
    .ctl_phase     (ctl_phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  real         period_ns = 1.0;
  string       test_name = "";
  int          seed = 1;
  bit          steady = 1'b0;
  bit          long_stalls = 1'b0;
  bit          alternate_phases = 1'b0;
  bit          random_phases = 1'b0;
  int unsigned random_state [3] = '{32'h1, 32'h2, 32'h3};
  longint      initial_reset_edges = INITIAL_RESET_CYCLES + 1;

  // Bench state
  event        tick_done;
  bit          running = 1'b0;
  longint      cycle = 0;
  int          errors = 0;
  bit          finished = 1'b0;
  string       context_name = "";

  // Position stream
  logic [127:0] position_queue [$];
  bit           position_taken = 1'b0;
  int           position_gap = 0;
  longint       positions_accepted = 0;
  bit           step_end_on_edge = 1'b0;
  int           step_ends_by_phase [2] = '{0, 0};
  int           position_step = 0;
  int           step_end_phase = -1;

  // Log pushes, timed from step ends that arrive alone
  longint       step_end_count = 0;
  int           beats_in_step = 0;
  bit           push_awaited = 1'b0;
  bit           push_step_alone = 1'b0;
  int           push_parity = 0;
  longint       push_accept_cycle = 0;
  bit           push_accept_phase = 1'b0;
  longint       push_cycle = 0;
  bit           push_timed [2] = '{1'b0, 1'b0};
  longint       push_latency [2] = '{0, 0};
  bit           push_phase [2] = '{1'b0, 1'b0};

  // Force stream
  logic [127:0] force_expected [$];
  int           force_expected_line [$];
  longint       forces_received = 0;
  int           force_stall = 0;
  bit           force_last_valid = 1'b0;
  bit           force_last_ready = 1'b0;
  logic [127:0] force_last_data = '0;
  int           force_step = 0;

  // Scripted frc_ready
  int           ready_mode = READY_OWN;
  longint       hold_target = 0;
  int           pulse_low = 0;
  int           pulse_misses = 0;
  int           ready_line = 0;

  // Timed resets, steps and reads
  longint       timed_fall = -1;
  longint       timed_rise = -1;
  bit           rise_phase = 1'b0;
  longint       timed_first = -1;
  bit           timed_step = 1'b0;
  longint       position_hold_until = 0;
  longint       step_end_taken = -1;
  int           step_end_taken_key = 0;
  bit           ready_watch = 1'b0;
  bit           done_watch = 1'b0;
  bit           done_seen_low = 1'b0;
  longint       ready_planned = -1;
  longint       done_planned = -1;
  bit           ready_known [4] = '{4{1'b0}};
  longint       ready_latency [4] = '{4{0}};
  bit           done_known [4] = '{4{1'b0}};
  longint       done_latency [4] = '{4{0}};

  // Throughput, by step index
  longint      first_iforce [int];
  longint      last_iforce [int];
  longint      measured_pairs [int];
  longint      measured_cycles [int];

  // AXI4-Lite master
  bit          request_valid = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_mask = '0;
  logic [1:0]  request_response = '0;
  int          request_line = 0;
  bit          request_skip_data = 1'b0;
  bit          request_hold_response = 1'b0;
  bit          request_late = 1'b0;
  bit          request_exact = 1'b0;
  bit          transfer_busy = 1'b0;
  bit          transfer_write = 1'b0;
  logic [11:0] transfer_address = '0;
  logic [31:0] transfer_data = '0;
  logic [31:0] transfer_mask = '0;
  logic [1:0]  transfer_response = '0;
  int          transfer_line = 0;
  bit          transfer_skip_data = 1'b0;
  bit          transfer_hold_response = 1'b0;
  bit          transfer_late = 1'b0;
  bit          transfer_exact = 1'b0;
  bit          transfer_started = 1'b0;
  bit          address_done = 1'b0;
  bit          data_done = 1'b0;
  int          address_delay = 0;
  int          data_delay = 0;
  int          response_delay = 0;
  bit          control_updated = 1'b0;
  bit          launch_toggle = 1'b0;
  int          launches_by_phase [2] = '{0, 0};
  bit          response_last_valid = 1'b0;
  bit          response_last_taken = 1'b0;
  logic [1:0]  response_last_code = '0;
  bit          read_last_valid = 1'b0;
  bit          read_last_taken = 1'b0;
  logic [33:0] read_last_beat = '0;
  longint      read_address_cycle = 0;
  bit          irq_sampled = 1'b0;

  // Resets
  bit          reset_armed = 1'b0;
  bit          reset_active = 1'b0;
  int          reset_domain = 0;
  longint      reset_cycles = 0;
  int          reset_trigger = 0;
  longint      reset_count = 0;
  longint      reset_fire_cycle = 0;
  longint      core_fall = -1000000;
  longint      core_rise = -1000000;
  bit          core_low = 1'b0;
  longint      control_fall = -1000000;
  bit          control_low = 1'b0;
  bit          control_window = 1'b0;
  longint      control_count_from = 0;
  int          control_edges = 0;
  longint      both_fall = -1000000;
  longint      both_rise = -1000000;
  bit          both_low = 1'b0;
  bit          last_phase = 1'b0;
  bit          assertions_on = 1'b0;

  // Messages
  function automatic string where(int line);
    if (line > 0)
      return $sformatf("line %0d", line);
    return context_name;
  endfunction

  function automatic string force_fields(logic [127:0] beat);
    return $sformatf("x %h y %h z %h replica %0d kind %0d top %h",
                     beat[39:0], beat[79:40], beat[119:80], beat[121:120], beat[123:122], beat[127:124]);
  endfunction

  // The simulator completes the time step after $finish, so later calls must print nothing
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic error(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic fatal(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    finish_run();
  endtask

  // Timing variants
  function automatic int unsigned draw(int stream, int unsigned range);
    int unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state % range;
  endfunction

  function automatic bit chance(int stream, int unsigned percent);
    return draw(stream, 100) < percent;
  endfunction

  function automatic bit next_launch_late();
    if (alternate_phases) begin
      launch_toggle = !launch_toggle;
      return launch_toggle;
    end
    if (random_phases)
      return chance(STREAM_CONTROL, 50);
    return 1'b0;
  endfunction

  // Reset windows
  function automatic bit core_output_window();
    return cycle >= core_fall + RESET_ACTS && (core_low || cycle <= core_rise + 2);
  endfunction

  function automatic bit position_ready_window();
    return cycle >= core_fall + RESET_ACTS && (core_low || cycle <= core_rise + CLEAR_CYCLES);
  endfunction

  function automatic bit force_exempt();
    return cycle >= core_fall && (core_low || cycle <= core_rise + RESET_ACTS);
  endfunction

  function automatic bit control_exempt();
    return control_low || control_window;
  endfunction

  function automatic bit phase_exempt();
    return cycle >= both_fall && (both_low || cycle <= both_rise + RESET_ACTS);
  endfunction

  // Reset control
  task automatic fire_reset();
    string name;
    name = reset_domain == DOMAIN_CORE ? "core" : reset_domain == DOMAIN_CONTROL ? "ctl" : "both";
    $display("cycle %0d: %s reset, released at cycle %0d", cycle, name, cycle + reset_cycles);
    reset_armed = 1'b0;
    reset_active = 1'b1;
    reset_fire_cycle = cycle;
    if (reset_domain != DOMAIN_CONTROL) begin
      rst_n = 1'b0;
      core_low = 1'b1;
      core_fall = cycle;
    end
    if (reset_domain != DOMAIN_CORE) begin
      ctl_rst_n = 1'b0;
      control_low = 1'b1;
      control_window = 1'b0;
      control_fall = cycle;
    end
    if (reset_domain == DOMAIN_BOTH) begin
      both_low = 1'b1;
      both_fall = cycle;
    end

    // A control reset loses the push of a step that ends in it, and a core reset restarts the parity
    push_awaited = 1'b0;
    if (reset_domain != DOMAIN_CONTROL) begin
      step_end_count = 0;
      beats_in_step = 0;
      push_timed = '{1'b0, 1'b0};
    end

    // Drop queued traffic
    // A control reset alone leaves the core running, so its traffic goes on.
    if (reset_domain != DOMAIN_CONTROL) begin
      position_queue.delete();
      pos_valid = 1'b0;
      position_taken = 1'b0;
      force_expected.delete();
      force_expected_line.delete();
      if (force_step > position_step)
        position_step = force_step;
      force_step = position_step;
    end

    // Abandon the AXI transfer
    if (reset_domain != DOMAIN_CORE) begin
      request_valid = 1'b0;
      transfer_busy = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic reset_tick();
    if (reset_active && cycle == reset_fire_cycle + reset_cycles) begin
      reset_active = 1'b0;
      if (reset_domain != DOMAIN_CONTROL) begin
        rst_n = 1'b1;
        core_low = 1'b0;
        core_rise = cycle;
      end
      if (reset_domain != DOMAIN_CORE) begin
        ctl_rst_n = 1'b1;
        control_low = 1'b0;
        control_window = 1'b1;
        control_edges = 0;
        control_count_from = cycle + 1;
      end
      if (reset_domain == DOMAIN_BOTH) begin
        both_low = 1'b0;
        both_rise = cycle;
      end
    end
    if (reset_armed && !reset_active) begin
      if (reset_trigger == TRIGGER_NOW)
        fire_reset();
      else if (reset_trigger == TRIGGER_POSITION && positions_accepted >= reset_count)
        fire_reset();
      else if (reset_trigger == TRIGGER_FORCE && forces_received >= reset_count)
        fire_reset();
      else if (reset_trigger == TRIGGER_CYCLE && cycle >= reset_count)
        fire_reset();
    end
  endtask

  // Position stream
  function automatic bit step_end_allowed(logic [127:0] beat);
    if (step_end_phase >= 0 && beat[107:106] == 2'd2)
      return pos_ready && int'(ctl_phase) == step_end_phase;
    if (!alternate_phases || beat[107:106] != 2'd2)
      return 1'b1;
    return pos_ready && ctl_phase == step_end_on_edge;
  endfunction

  task automatic position_tick();
    if (position_taken) begin
      pos_valid = 1'b0;
      position_taken = 1'b0;
      position_gap = 0;
      if (!steady && !timed_step && chance(STREAM_POSITION, 25))
        position_gap = 1 + draw(STREAM_POSITION, 6);
    end

    // Hold beats while rst_n is low, because the unit can still take one in the cycles before the
    // reset reaches its pins and then lose it in the reset
    if (!pos_valid && position_queue.size() > 0 && !core_low && cycle >= position_hold_until) begin
      if (position_gap > 0) begin
        position_gap--;
      end else if (step_end_allowed(position_queue[0])) begin
        pos_valid = 1'b1;
        pos_data = position_queue[0];
      end
    end

    if (pos_valid && pos_ready) begin
      position_taken = 1'b1;
      void'(position_queue.pop_front());
      positions_accepted++;
      if (pos_data[107:106] == 2'd2 && timed_step && step_end_taken < 0) begin
        step_end_taken = cycle;
        step_end_taken_key = 2 * int'(step_end_count % 2) + int'(ctl_phase);
      end
      if (pos_data[107:106] == 2'd2) begin
        step_ends_by_phase[ctl_phase]++;
        step_end_on_edge = !step_end_on_edge;
        note_step_end();
      end else begin
        beats_in_step++;
      end
    end
  endtask

  // First beat of a timed step
  task automatic timed_first_check();
    if (timed_step && cycle == timed_first && !(pos_valid && pos_ready))
      error($sformatf("timed step: first beat not accepted on the edge after cycle %0d (pos_valid %b pos_ready %b)",
                      cycle, pos_valid, pos_ready));
  endtask

  // The push of a step's log entry raises ctl_irq when it was low at the step end
  task automatic note_step_end();
    push_awaited = !ctl_irq;
    push_step_alone = beats_in_step == 0;
    push_parity = int'(step_end_count % 2);
    push_accept_cycle = cycle;
    push_accept_phase = ctl_phase;
    step_end_count++;
    beats_in_step = 0;
  endtask

  // Force stream
  task automatic receive_force(logic [127:0] beat);
    logic [127:0] expected;
    int line;
    forces_received++;
    if (force_expected.size() == 0) begin
      error($sformatf("unexpected force beat %h (%s)", beat, force_fields(beat)));
    end else begin
      expected = force_expected.pop_front();
      line = force_expected_line.pop_front();
      if (beat !== expected)
        error($sformatf("line %0d: force beat %0d mismatch\n  expected %h (%s)\n  got      %h (%s)",
                        line, forces_received, expected, force_fields(expected), beat, force_fields(beat)));
    end

    if (beat[123:122] == 2'd1) begin
      if (!first_iforce.exists(force_step))
        first_iforce[force_step] = cycle;
      last_iforce[force_step] = cycle;
    end
    if (beat[123:122] == 2'd2) begin
      if (measured_pairs.exists(force_step) && first_iforce.exists(force_step))
        $display("step %0d: %0d pairs, i-forces from cycle %0d to %0d, first sweep %0d cycles, rate %0d per 1000 cycles",
                 force_step, measured_pairs[force_step], first_iforce[force_step], last_iforce[force_step],
                 measured_cycles[force_step], step_rate(force_step));
      force_step++;
    end
  endtask

  task automatic force_tick();
    bit take;

    // Held beat
    if (force_last_valid && !force_last_ready && !force_exempt()) begin
      if (!frc_valid)
        error("frc_valid fell while frc_ready was low");
      else if (frc_data !== force_last_data)
        error($sformatf("frc_data changed while frc_ready was low: %h became %h", force_last_data, frc_data));
    end

    // Back-pressure
    if (ready_mode == READY_PULSE && force_expected.size() == 0)
      ready_mode = READY_OWN;
    if (ready_mode == READY_HOLD) begin
      take = forces_received < hold_target && force_expected.size() > 0;
    end else if (ready_mode == READY_PULSE) begin
      if (pulse_low > 0) begin
        pulse_low--;
        take = 1'b0;
      end else begin
        pulse_low = PULSE_LOW_MIN + int'(draw(STREAM_FORCE, PULSE_LOW_MAX - PULSE_LOW_MIN + 1));
        take = 1'b1;
      end
    end else if (steady || timed_step) begin
      take = 1'b1;
    end else begin
      if (force_stall > 0) begin
        force_stall--;
        take = 1'b0;
      end else if (long_stalls && chance(STREAM_FORCE, 2)) begin
        force_stall = 20 + draw(STREAM_FORCE, 280);
        take = 1'b0;
      end else begin
        take = !chance(STREAM_FORCE, long_stalls ? 50 : 25);
      end
      if (force_expected.size() == 0)
        take = 1'b0;
    end
    if (force_exempt())
      take = 1'b0;
    frc_ready = take;

    if (frc_valid && take)
      receive_force(frc_data);

    // A beat that the unit owes must leave within a bounded number of offers
    if (ready_mode == READY_PULSE && take) begin
      if (frc_valid) begin
        pulse_misses = 0;
      end else begin
        pulse_misses++;
        if (pulse_misses >= PULSE_MISS_LIMIT)
          fatal($sformatf("line %0d: force beat %0d (line %0d) not sent, frc_valid low in %0d offers of frc_ready in a row",
                          ready_line, forces_received + 1, force_expected_line[0], PULSE_MISS_LIMIT));
      end
    end

    force_last_valid = frc_valid;
    force_last_ready = take;
    force_last_data = frc_data;
  endtask

  // AXI4-Lite master, changing its inputs only between control edges
  task automatic control_update();
    if (!transfer_busy) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;

      // Launch nothing while ctl_rst_n is low, for the same reason as the held position beats
      if (request_valid && !control_low) begin
        request_valid = 1'b0;
        transfer_busy = 1'b1;
        transfer_write = request_write;
        transfer_address = request_address;
        transfer_data = request_data;
        transfer_mask = request_mask;
        transfer_response = request_response;
        transfer_line = request_line;
        transfer_skip_data = request_skip_data;
        transfer_hold_response = request_hold_response;
        transfer_late = request_late;
        transfer_exact = request_exact;
        transfer_started = 1'b0;
        address_done = 1'b0;
        data_done = 1'b0;
        address_delay = steady || transfer_exact ? 0 : draw(STREAM_CONTROL, 4);
        data_delay = steady || transfer_exact ? 0 : draw(STREAM_CONTROL, 4);
        response_delay = steady || transfer_exact ? 0 : draw(STREAM_CONTROL, 3);
      end
    end
    if (!transfer_busy)
      return;

    if (transfer_write) begin
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end else if (!s_axi_awvalid) begin
        if (address_delay > 0) begin
          address_delay--;
        end else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = transfer_address;
          s_axi_awprot = steady ? 3'd0 : 3'(draw(STREAM_CONTROL, 8));
        end
      end
      if (data_done || transfer_skip_data) begin
        s_axi_wvalid = 1'b0;
      end else if (!s_axi_wvalid) begin
        if (data_delay > 0) begin
          data_delay--;
        end else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = transfer_data;
          s_axi_wstrb = steady ? 4'hf : 4'(draw(STREAM_CONTROL, 16));
        end
      end
      if (address_done && data_done && !transfer_hold_response) begin
        if (response_delay > 0)
          response_delay--;
        else
          s_axi_bready = 1'b1;
      end
    end else begin
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end else if (!s_axi_arvalid) begin
        if (address_delay > 0) begin
          address_delay--;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = transfer_address;
          s_axi_arprot = steady ? 3'd0 : 3'(draw(STREAM_CONTROL, 8));
        end
      end
      if (address_done && !transfer_hold_response) begin
        if (response_delay > 0)
          response_delay--;
        else
          s_axi_rready = 1'b1;
      end
    end
    if (!transfer_started && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
      transfer_started = 1'b1;
      launches_by_phase[ctl_phase]++;
    end
  endtask

  task automatic control_sample();
    bit write_waiting;
    bit read_waiting;
    write_waiting = transfer_busy && transfer_write && address_done && data_done;
    read_waiting = transfer_busy && !transfer_write && address_done;

    // Responses
    if (!control_exempt()) begin
      if (s_axi_bvalid && !write_waiting)
        error("bvalid with no write waiting for its response");
      if (s_axi_rvalid && !read_waiting)
        error("rvalid with no read outstanding");
      if (response_last_valid && !response_last_taken && (!s_axi_bvalid || s_axi_bresp !== response_last_code))
        error("write response dropped or changed before bready");
      if (read_last_valid && !read_last_taken && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== read_last_beat))
        error("read response dropped or changed before rready");
    end
    irq_sampled = ctl_irq;

    // ctl_irq seen here was set on the previous control edge
    if (push_awaited && ctl_irq) begin
      push_awaited = 1'b0;
      push_cycle = cycle - 2;
      if (push_step_alone) begin
        push_timed[push_parity] = 1'b1;
        push_latency[push_parity] = push_cycle - push_accept_cycle;
        push_phase[push_parity] = push_accept_phase;
      end
    end

    // Handshakes at this control edge
    if (transfer_busy && transfer_write) begin
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (write_waiting && s_axi_bvalid && s_axi_bready) begin
        transfer_busy = 1'b0;
        if (s_axi_bresp !== transfer_response)
          error($sformatf("%s: write of %h to %h: expected bresp %0d, got %0d",
                          where(transfer_line), transfer_data, transfer_address, transfer_response, s_axi_bresp));
      end
    end else if (transfer_busy) begin
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        read_address_cycle = cycle;
      end
      if (read_waiting && s_axi_rvalid && s_axi_rready) begin
        transfer_busy = 1'b0;
        if ((s_axi_rdata & transfer_mask) !== transfer_data)
          error($sformatf("%s: read of %h: expected %h under mask %h, got %h",
                          where(transfer_line), transfer_address, transfer_data, transfer_mask, s_axi_rdata));
        if (s_axi_rresp !== 2'd0)
          error($sformatf("%s: read of %h: expected rresp 0, got %0d",
                          where(transfer_line), transfer_address, s_axi_rresp));
      end
    end

    response_last_valid = s_axi_bvalid;
    response_last_taken = s_axi_bvalid && s_axi_bready;
    response_last_code = s_axi_bresp;
    read_last_valid = s_axi_rvalid;
    read_last_taken = s_axi_rvalid && s_axi_rready;
    read_last_beat = {s_axi_rresp, s_axi_rdata};
  endtask

  function automatic bit launch_late_now();
    return transfer_busy ? transfer_late : request_valid && request_late;
  endfunction

  // ctl_phase high means that the coming clk edge is a ctl_clk edge
  task automatic control_tick();
    if (!ctl_phase) begin
      if (!launch_late_now()) begin
        control_update();
        control_updated = 1'b1;
      end
    end else begin
      if (!control_updated)
        control_update();
      control_sample();
      control_updated = 1'b0;
    end
  endtask

  // Timed anchors
  // pos_ready seen high at this negedge rose on the edge before it. A latency is kept for each
  // phase of the edge it is counted from, and for a step also for each parity, because an even
  // swap evaluates two pairs and an odd one a single pair. Every later latency must match.
  task automatic note_anchor(string name, longint observed, longint base, int key, ref bit known [4],
                             ref longint latency [4], ref longint planned);
    if (planned >= 0 && observed != planned)
      error($sformatf("%s: pos_ready rose on the edge after cycle %0d, reads were planned for cycle %0d",
                      name, observed, planned));
    if (known[key] && latency[key] != observed - base)
      error($sformatf("%s: pos_ready rose %0d cycles after its cause, %0d before", name, observed - base,
                      latency[key]));
    known[key] = 1'b1;
    latency[key] = observed - base;
    planned = -1;
  endtask

  task automatic anchor_tick();
    if (ready_watch && cycle > timed_rise && pos_ready) begin
      ready_watch = 1'b0;
      note_anchor("timed reset", cycle - 1, timed_rise, int'(rise_phase), ready_known, ready_latency, ready_planned);
    end
    if (done_watch && step_end_taken >= 0 && cycle > step_end_taken) begin
      if (!pos_ready) begin
        done_seen_low = 1'b1;
      end else if (done_seen_low) begin
        done_watch = 1'b0;
        note_anchor("timed step", cycle - 1, step_end_taken, step_end_taken_key, done_known, done_latency,
                    done_planned);
      end
    end
  endtask

  // Port rules
  task automatic check_tick();
    // The control logic is still in reset at the first two ctl_clk edges after the edge that
    // samples ctl_rst_n high, so its registered outputs can rise at the third edge at the earliest
    if (control_window && cycle >= control_count_from && ctl_phase) begin
      control_edges++;
      if (control_edges == 3)
        control_window = 1'b0;
    end

    if (cycle < RESET_ACTS)
      return;

    if ($isunknown({pos_ready, frc_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_arready, s_axi_rvalid, ctl_irq, ctl_phase}))
      error("unknown value on a control output");
    if ((frc_valid && $isunknown(frc_data)) || (s_axi_bvalid && $isunknown(s_axi_bresp)) ||
        (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata})))
      error("unknown value in a force beat or an AXI response");

    if (!phase_exempt() && ctl_phase == last_phase)
      error("ctl_phase did not alternate");

    if (position_ready_window() && pos_ready)
      error("pos_ready high during a core reset or the force-bank clear after it");
    if (core_output_window() && frc_valid)
      error("frc_valid high during a core reset");

    if ((control_low && cycle >= control_fall + RESET_ACTS) || control_window) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || ctl_irq)
        error($sformatf("AXI output or ctl_irq high while the control logic is in reset (awready %b wready %b bvalid %b arready %b rvalid %b ctl_irq %b)",
                        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, ctl_irq));
    end
  endtask

  // The RTL's assertions are qualified by the internal resets, which come out of the reset
  // registers and are random at power-up. We switch the assertions on in the cycle before the
  // first ctl_clk edge at which the control logic is out of reset, which comes after the core's
  // release, so every edge they judge follows both internal resets.
  task automatic assertion_tick();
    if (!assertions_on && core_rise >= 0 && !reset_active && !control_low && !control_window) begin
      $asserton;
      assertions_on = 1'b1;
      $display("cycle %0d: assertions on", cycle);
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      reset_tick();
      sweep_tick();
      position_tick();
      timed_first_check();
      anchor_tick();
      force_tick();
      control_tick();
      check_tick();
      assertion_tick();
      last_phase = ctl_phase;
      cycle++;
      if (cycle > RUN_LIMIT)
        fatal($sformatf("run watchdog: %0d cycles", RUN_LIMIT));
    end
    ->tick_done;
  end

  // Waiting
  task automatic tick();
    @(tick_done);
  endtask

  task automatic watch(longint start, int line, string what);
    if (cycle - start > WAIT_LIMIT)
      fatal($sformatf("%s: watchdog, waited %0d cycles for %s (positions queued %0d, forces expected %0d, AXI busy %0d)",
                      where(line), WAIT_LIMIT, what, position_queue.size(), force_expected.size(),
                      transfer_busy || request_valid));
  endtask

  function automatic bit positions_done();
    return position_queue.size() == 0 && (!pos_valid || position_taken);
  endfunction

  function automatic bit control_idle();
    return !request_valid && !transfer_busy;
  endfunction

  task automatic wait_positions(int line);
    longint start = cycle;
    while (!positions_done()) begin
      tick();
      watch(start, line, "position beats to be accepted");
    end
  endtask

  task automatic wait_quiet(int line);
    longint start = cycle;
    while (!positions_done() || force_expected.size() > 0 || !control_idle()) begin
      tick();
      watch(start, line, "the unit to finish its traffic");
    end
  endtask

  task automatic wait_control(int line);
    longint start = cycle;
    while (!control_idle()) begin
      tick();
      watch(start, line, "the AXI response");
    end
  endtask

  task automatic wait_reset(int line);
    longint start = cycle;
    while (reset_armed || reset_active) begin
      tick();
      watch(start, line, "the armed reset");
    end
  endtask

  // AXI requests
  task automatic control_request(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                                 logic [1:0] response, int line, bit skip_data, bit hold_response,
                                 bit exact = 1'b0);
    wait_control(line);
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_response = response;
    request_line = line;
    request_skip_data = skip_data;
    request_hold_response = hold_response;
    request_exact = exact;
    request_late = exact ? 1'b0 : next_launch_late();
    request_valid = 1'b1;
  endtask

  task automatic control_write(logic [11:0] address, logic [31:0] data, logic [1:0] response, int line, bit posted);
    control_request(1'b1, address, data, '0, response, line, 1'b0, 1'b0);
    if (!posted)
      wait_control(line);
  endtask

  task automatic control_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask, int line);
    control_request(1'b0, address, data & mask, mask, 2'd0, line, 1'b0, 1'b0);
    wait_control(line);
  endtask

  // A tight read has no delay on any channel, so one that follows another has its address taken
  // two ctl_clk cycles after the other took its value, which is 6 cycles after the other's address
  // and the earliest that the port allows.
  task automatic tight_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask, int line, bit follows);
    longint previous;
    previous = read_address_cycle;
    control_request(1'b0, address, data & mask, mask, 2'd0, line, 1'b0, 1'b0, 1'b1);
    wait_control(line);
    if (follows && read_address_cycle != previous + 6)
      error($sformatf("line %0d: read address taken %0d cycles after the one before, not 6",
                      line, read_address_cycle - previous));
  endtask

  // The step end queued last is held until the phase in which the last lone step end of the same
  // parity was taken, and the read is issued from that step's latency, so that the read takes its
  // value on the edge of the log push. ctl_irq then shows where the push fell.
  task automatic step_end_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask, int line);
    int parity;
    longint count;
    longint start;
    longint push;
    parity = int'(step_end_count % 2);
    if (!push_timed[parity]) begin
      fatal($sformatf("line %0d: no lone step end of this parity has timed a log push", line));
      return;
    end

    // Step end
    count = step_end_count;
    start = cycle;
    step_end_phase = int'(push_phase[parity]);
    while (step_end_count == count) begin
      tick();
      watch(start, line, "the step end");
    end
    step_end_phase = -1;
    if (!push_awaited || !push_step_alone) begin
      fatal($sformatf("line %0d: the step end did not come alone with ctl_irq low", line));
      return;
    end

    // Read
    push = push_accept_cycle + push_latency[parity];
    wait_control(line);
    if (cycle > push - 3) begin
      fatal($sformatf("line %0d: log push expected at cycle %0d, too soon for the read", line, push));
      return;
    end
    while (cycle < push - 3)
      tick();
    control_request(1'b0, address, data & mask, mask, 2'd0, line, 1'b0, 1'b0, 1'b1);
    wait_control(line);

    // Placement
    while (push_awaited) begin
      tick();
      watch(start, line, "the log push");
    end
    if (push_cycle != read_address_cycle + 2)
      error($sformatf("line %0d: read value taken on the edge after cycle %0d, log push on the edge after cycle %0d",
                      line, read_address_cycle + 2, push_cycle));
  endtask

  // Between ticks, ctl_phase holds its value from the negedge of cycle - 1
  function automatic bit phase_of(longint at);
    return ctl_phase ^ bit'((at - cycle + 1) & 1);
  endfunction

  function automatic longint timed_start(bit aligned);
    longint start;
    start = cycle + TIMED_LEAD;
    if (phase_of(start) != aligned)
      start++;
    return start;
  endfunction

  task automatic timed_reset(longint cycles, bit aligned, int line);
    wait_reset(line);
    wait_control(line);
    timed_fall = timed_start(aligned);
    timed_rise = timed_fall + cycles;
    rise_phase = phase_of(timed_rise);
    ready_watch = 1'b1;
    ready_planned = -1;
    reset_domain = DOMAIN_CORE;
    reset_cycles = cycles;
    reset_trigger = TRIGGER_CYCLE;
    reset_count = timed_fall;
    reset_armed = 1'b1;
  endtask

  task automatic timed_step_start(bit aligned, int line);
    wait_positions(line);
    wait_control(line);
    timed_first = timed_start(aligned);
    position_hold_until = timed_first;
    position_gap = 0;
    timed_step = 1'b1;
    step_end_taken = -1;
    done_watch = 1'b1;
    done_seen_low = 1'b0;
    done_planned = -1;
  endtask

  // The first ctl_clk edge at or after a cause's edge plus two
  function automatic longint first_edge_after(longint cause);
    return phase_of(cause + 2) ? cause + 2 : cause + 3;
  endfunction

  // A read with no delay on any channel whose value is taken on the edge after cycle target,
  // for anchors fall, rise and first counted in clk edges, for ready and done in ctl_clk edges
  task automatic timed_read(string anchor, longint offset, logic [11:0] address, logic [31:0] data,
                            logic [31:0] mask, int line);
    longint start = cycle;
    longint target;
    longint launch;
    case (anchor)
      "fall", "rise": begin
        if (timed_fall < 0) begin
          fatal($sformatf("line %0d: no timed reset for a %s read", line, anchor));
          return;
        end
        target = (anchor == "fall" ? timed_fall : timed_rise) + offset;
      end
      "first": begin
        if (!timed_step) begin
          fatal($sformatf("line %0d: no timed step for a first read", line));
          return;
        end
        target = timed_first + offset;
      end
      "ready": begin
        if (timed_fall < 0 || !ready_known[rise_phase]) begin
          fatal($sformatf("line %0d: no earlier timed reset of this phase has timed pos_ready", line));
          return;
        end
        if (ready_watch)
          ready_planned = timed_rise + ready_latency[rise_phase];
        target = first_edge_after(timed_rise + ready_latency[rise_phase] - 1) + 2 * offset;
      end
      "done": begin
        while (timed_step && step_end_taken < 0) begin
          tick();
          watch(start, line, "the timed step's step end");
        end
        if (!timed_step || !done_known[step_end_taken_key]) begin
          fatal($sformatf("line %0d: no earlier timed step of this phase and parity has timed pos_ready", line));
          return;
        end
        if (done_watch)
          done_planned = step_end_taken + done_latency[step_end_taken_key];
        target = first_edge_after(step_end_taken + done_latency[step_end_taken_key]) + 2 * offset;
      end
      default: begin
        fatal($sformatf("line %0d: unknown anchor %s", line, anchor));
        return;
      end
    endcase

    // The address goes out at the negedge of target - 3 and is accepted at target - 2
    launch = target - 3;
    wait_control(line);
    if (!phase_of(target)) begin
      fatal($sformatf("line %0d: the edge after cycle %0d is not a ctl_clk edge", line, target));
      return;
    end
    if (launch < cycle) begin
      fatal($sformatf("line %0d: read for the edge after cycle %0d must start at cycle %0d, now %0d",
                      line, target, launch, cycle));
      return;
    end
    while (cycle < launch)
      tick();
    control_request(1'b0, address, data & mask, mask, 2'd0, line, 1'b0, 1'b0, 1'b1);
    wait_control(line);
    if (read_address_cycle != launch + 1)
      error($sformatf("line %0d: read address taken at cycle %0d, planned %0d", line, read_address_cycle, launch + 1));
  endtask

  task automatic arm_reset(int domain, longint cycles, int trigger, longint count, int line);
    wait_reset(line);
    reset_domain = domain;
    reset_cycles = cycles;
    reset_trigger = trigger;
    reset_count = trigger == TRIGGER_POSITION ? positions_accepted + count : forces_received + count;
    reset_armed = 1'b1;
  endtask

  // Case-file fields
  function automatic logic [127:0] parse_hex(string text, output bit ok);
    logic [127:0] value = '0;
    ok = text.len() > 0 && text.len() <= 32;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      logic [3:0] digit = '0;
      if (character >= "0" && character <= "9")
        digit = 4'(character - 8'd48);
      else if (character >= "a" && character <= "f")
        digit = 4'(character - 8'd87);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - 8'd55);
      else
        ok = 1'b0;
      value = {value[123:0], digit};
    end
    return value;
  endfunction

  function automatic longint parse_signed(string text, output bit ok);
    if (text.len() > 1 && text.getc(0) == "-")
      return -parse_decimal(text.substr(1, text.len() - 1), ok);
    return parse_decimal(text, ok);
  endfunction

  function automatic longint parse_decimal(string text, output bit ok);
    longint value = 0;
    ok = text.len() > 0 && text.len() <= 18;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character >= "0" && character <= "9")
        value = value * 10 + longint'(character) - 48;
      else
        ok = 1'b0;
    end
    return value;
  endfunction

  function automatic void split(string text, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character == "#")
        break;
      if (character == " " || character == "\t" || character == "\r" || character == "\n") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic int domain_code(string text);
    if (text == "core")
      return DOMAIN_CORE;
    if (text == "ctl")
      return DOMAIN_CONTROL;
    if (text == "both")
      return DOMAIN_BOTH;
    return 0;
  endfunction

  function automatic int trigger_code(string text);
    if (text == "now")
      return TRIGGER_NOW;
    if (text == "pos")
      return TRIGGER_POSITION;
    if (text == "frc")
      return TRIGGER_FORCE;
    return -1;
  endfunction

  // Throughput
  // An M line belongs to the step whose beats are being queued, or to the next one between steps
  task automatic bind_measure(longint pairs, longint cycles);
    measured_pairs[position_step] = pairs;
    measured_cycles[position_step] = cycles;
  endtask

  function automatic longint step_span(int step);
    return last_iforce[step] - first_iforce[step] + measured_cycles[step];
  endfunction

  function automatic longint step_rate(int step);
    return (1000 * measured_pairs[step] + step_span(step) / 2) / step_span(step);
  endfunction

  task automatic report_throughput();
    longint pairs = 0;
    longint cycles = 0;
    foreach (measured_pairs[step]) begin
      if (!first_iforce.exists(step)) begin
        error($sformatf("no i-force received in measured step %0d", step));
      end else begin
        pairs += measured_pairs[step];
        cycles += step_span(step);
      end
    end
    if (cycles > 0)
      $display("FIGURE pairs_per_kcycle %0d", (1000 * pairs + cycles / 2) / cycles);
  endtask

  // Case player
  task automatic play_case(string path);
    int file;
    int line = 0;
    bit ended = 1'b0;
    bit tight_last = 1'b0;
    string text;
    string words [$];

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open case file %s", path));
      return;
    end
    $display("playing %s", path);

    while (!ended && $fgets(text, file) != 0) begin
      string op;
      bit ok = 1'b1;
      bit ok_field;
      int fields;
      bit follows;
      line++;
      split(text, words);
      if (words.size() == 0)
        continue;
      op = words[0];
      fields = words.size() - 1;
      follows = tight_last;
      tight_last = op == "T";

      case (op)
        "W", "w": begin
          logic [11:0] address;
          logic [31:0] data;
          logic [1:0] response;
          ok = fields == 3;
          if (ok) begin
            address = 12'(parse_hex(words[1], ok_field));
            ok &= ok_field;
            data = 32'(parse_hex(words[2], ok_field));
            ok &= ok_field;
            response = 2'(parse_hex(words[3], ok_field));
            ok &= ok_field;
          end
          if (ok)
            control_write(address, data, response, line, op == "w");
        end
        "R", "T", "S": begin
          logic [11:0] address;
          logic [31:0] data;
          logic [31:0] mask;
          ok = fields == 3;
          if (ok) begin
            address = 12'(parse_hex(words[1], ok_field));
            ok &= ok_field;
            data = 32'(parse_hex(words[2], ok_field));
            ok &= ok_field;
            mask = 32'(parse_hex(words[3], ok_field));
            ok &= ok_field;
          end
          if (ok && op == "R")
            control_read(address, data, mask, line);
          else if (ok && op == "T")
            tight_read(address, data, mask, line, follows);
          else if (ok)
            step_end_read(address, data, mask, line);
        end
        "P": begin
          logic [127:0] beat;
          ok = fields == 1;
          if (ok)
            beat = parse_hex(words[1], ok);
          if (ok) begin
            position_queue.push_back(beat);
            if (beat[107:106] == 2'd2)
              position_step++;
          end
        end
        "F": begin
          logic [127:0] beat;
          ok = fields == 1;
          if (ok)
            beat = parse_hex(words[1], ok);
          if (ok) begin
            force_expected.push_back(beat);
            force_expected_line.push_back(line);
          end
        end
        "A": begin
          ok = fields == 0;
          if (ok)
            wait_positions(line);
        end
        "Q": begin
          ok = fields == 0;
          if (ok) begin
            wait_quiet(line);
            timed_step = 1'b0;
          end
        end
        "U": begin
          longint cycles;
          longint aligned;
          ok = fields == 2;
          if (ok) begin
            cycles = parse_decimal(words[1], ok_field);
            ok &= ok_field && cycles >= RESET_ACTS;
            aligned = parse_decimal(words[2], ok_field);
            ok &= ok_field && aligned <= 1;
          end
          if (ok)
            timed_reset(cycles, aligned[0], line);
        end
        "V": begin
          longint aligned;
          ok = fields == 1 && !timed_step;
          if (ok)
            aligned = parse_decimal(words[1], ok);
          if (ok && aligned > 1)
            ok = 1'b0;
          if (ok)
            timed_step_start(aligned[0], line);
        end
        "Y": begin
          longint offset;
          logic [11:0] address;
          logic [31:0] data;
          logic [31:0] mask;
          ok = fields == 5;
          if (ok) begin
            offset = parse_signed(words[2], ok_field);
            ok &= ok_field;
            address = 12'(parse_hex(words[3], ok_field));
            ok &= ok_field;
            data = 32'(parse_hex(words[4], ok_field));
            ok &= ok_field;
            mask = 32'(parse_hex(words[5], ok_field));
            ok &= ok_field;
          end
          if (ok)
            timed_read(words[1], offset, address, data, mask, line);
        end
        "I": begin
          longint start = cycle;
          logic [127:0] level;
          ok = fields == 1;
          if (ok)
            level = parse_hex(words[1], ok);
          if (ok && level > 1)
            ok = 1'b0;
          if (ok) begin
            tick();
            while (irq_sampled !== level[0]) begin
              tick();
              watch(start, line, $sformatf("ctl_irq to be %0d", level[0]));
            end
          end
        end
        "N": begin
          longint count;
          ok = fields == 1;
          if (ok)
            count = parse_decimal(words[1], ok);
          if (ok)
            for (longint i = 0; i < count; i++)
              tick();
        end
        "M": begin
          longint pairs;
          longint cycles;
          ok = fields == 2;
          if (ok) begin
            pairs = parse_decimal(words[1], ok_field);
            ok &= ok_field;
            cycles = parse_decimal(words[2], ok_field);
            ok &= ok_field && cycles > 0;
          end
          if (ok)
            bind_measure(pairs, cycles);
        end
        "H": begin
          longint count;
          ok = fields == 1;
          if (ok)
            count = parse_decimal(words[1], ok);
          if (ok) begin
            ready_mode = READY_HOLD;
            hold_target = forces_received + count;
            ready_line = line;
          end
        end
        "G": begin
          ok = fields == 0 && ready_mode == READY_HOLD;
          if (ok) begin
            ready_mode = READY_PULSE;
            pulse_low = 0;
            pulse_misses = 0;
            ready_line = line;
          end
        end
        "X": begin
          int domain;
          int trigger;
          longint cycles;
          longint count = 0;
          ok = fields == 3 || fields == 4;
          if (ok) begin
            domain = domain_code(words[1]);
            cycles = parse_decimal(words[2], ok_field);
            trigger = trigger_code(words[3]);
            ok = domain != 0 && ok_field && cycles > 0 && trigger >= 0;
            if (ok && fields == 4)
              count = parse_decimal(words[4], ok);
            if (ok && trigger != TRIGGER_NOW && fields != 4)
              ok = 1'b0;
          end
          if (ok)
            arm_reset(domain, cycles, trigger, count, line);
        end
        "Z": begin
          ok = fields == 0;
          if (ok)
            wait_reset(line);
        end
        "E": begin
          ok = fields == 0;
          if (ok) begin
            wait_quiet(line);
            ended = 1'b1;
          end
        end
        default: sweep_line(op, words, line, ok);
      endcase

      if (!ok) begin
        while (text.len() > 0 && (text.getc(text.len() - 1) == "\n" || text.getc(text.len() - 1) == "\r"))
          text = text.substr(0, text.len() - 2);
        fatal($sformatf("%s: %s: cannot read \"%s\"", path, where(line), text));
      end
    end
    $fclose(file);
    if (!ended)
      fatal($sformatf("%s ends without E", path));
  endtask

  // Directed checks
  task automatic step_after_reset(int domain, string name);
    context_name = name;
    arm_reset(domain, RESET_ACTS, TRIGGER_NOW, 0, 0);
    wait_reset(0);

    // First cycle after release
    if (domain != DOMAIN_CONTROL) begin
      position_queue.push_back(STEP_END_POSITION);
      force_expected.push_back(STEP_END_FORCE);
      force_expected_line.push_back(0);
    end
    control_request(1'b0, ADDRESS_ID, ID_VALUE, 32'hffff_ffff, 2'd0, 0, 1'b0, 1'b0);
    wait_quiet(0);
  endtask

  task automatic reset_in_transfer(bit write, bit skip_data, logic [11:0] address, logic [31:0] data, string name);
    longint start;
    context_name = name;
    wait_control(0);
    control_request(write, address, data, '0, 2'd0, 0, skip_data, 1'b1);
    start = cycle;
    while (!(transfer_busy && address_done && (data_done || skip_data || !write)) && cycle - start < 64)
      tick();
    if (!address_done)
      $display("%s: address not accepted without data, reset with the write pending", name);
    repeat (6) tick();
    arm_reset(DOMAIN_CONTROL, RESET_ACTS, TRIGGER_NOW, 0, 0);
    wait_reset(0);

    // First cycle after release: the register must read its reset value
    control_read(address, write ? 32'h0 : data, write ? 32'h0000_ffff : 32'hffff_ffff, 0);
  endtask

  task automatic control_resets_in_transfer();
    reset_in_transfer(1'b1, 1'b1, ADDRESS_BETA, 32'h5a5a, "control reset after AW before W");
    reset_in_transfer(1'b1, 1'b0, ADDRESS_BETA + 12'h4, 32'ha5a5, "control reset after W before B");
    reset_in_transfer(1'b0, 1'b0, ADDRESS_ID, ID_VALUE, "control reset during R");
    context_name = "write after control resets";
    control_write(ADDRESS_BETA + 12'hc, 32'h1234, 2'd0, 0, 1'b0);
    control_read(ADDRESS_BETA + 12'hc, 32'h1234, 32'h0000_ffff, 0);
  endtask

  // A TABLE_HI write that waits for READY after a core reset must be dropped by a control reset
  // that starts before READY. We sample the control reset 128 cycles after the core reset's
  // release, two cycles before READY rises, so its first phase-high cycle in the core is the
  // first cycle in which the core could take the write, in either phase. The request is still up
  // only in that cycle, so a core that misses the control reset there stores the word.
  task automatic table_write_before_ready();
    logic [127:0] j_atom;
    logic [127:0] i_atom;
    logic [39:0]  force_x;
    context_name = "TABLE_HI waiting for READY, dropped by a control reset";

    // Segment 0 holds only c0f = 0x123, so a pair 1024 apart on x at SHIFT 0 gets 0x123 * 4096
    control_write(ADDRESS_TABLE_LO, 32'h0000_0123, 2'd0, 0, 1'b0);
    control_write(ADDRESS_TABLE_HI, 32'h0000_0000, 2'd0, 0, 1'b0);

    arm_reset(DOMAIN_CORE, 64, TRIGGER_NOW, 0, 0);
    repeat (8) tick();
    control_write(ADDRESS_TABLE_LO, 32'h0000_0765, 2'd0, 0, 1'b0);
    control_write(ADDRESS_TABLE_HI, 32'h0004_0003, 2'd0, 0, 1'b1);
    wait_reset(0);
    repeat (127) tick();
    arm_reset(DOMAIN_CONTROL, RESET_ACTS, TRIGGER_NOW, 0, 0);
    wait_reset(0);

    // One pair on the kept word
    j_atom = {20'd0, 2'd0, 2'd0, 8'd0, 32'h2000_0000, 32'h2000_0000, 32'h1000_0400};
    i_atom = {20'd0, 2'd1, 2'd0, 8'd0, 32'h2000_0000, 32'h2000_0000, 32'h1000_0000};
    force_x = 40'h12_3000;
    position_queue.push_back(j_atom);
    position_queue.push_back(i_atom);
    position_queue.push_back(STEP_END_POSITION);
    force_expected.push_back({4'd0, 2'd1, 2'd0, 80'd0, -force_x});
    force_expected.push_back({4'd0, 2'd0, 2'd0, 80'd0, force_x});
    force_expected.push_back(STEP_END_FORCE);
    repeat (3)
      force_expected_line.push_back(0);
    wait_quiet(0);
  endtask

  task automatic core_reset_in_seed_transfer();
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] value;
      longint start;
      value = 32'h3c5a_0001 + 32'(offset) * 32'h0001_0100;
      context_name = $sformatf("core reset %0d cycles into a SEED write", offset);
      control_write(ADDRESS_SEED, value, 2'd0, 0, 1'b1);
      start = cycle;
      while (!transfer_started && cycle - start < 16)
        tick();
      repeat (offset) tick();
      arm_reset(DOMAIN_CORE, RESET_ACTS, TRIGGER_NOW, 0, 0);
      wait_reset(0);
      wait_control(0);
      control_read(ADDRESS_SEED, value, 32'hffff_ffff, 0);
    end
  endtask

  task automatic wait_for_strays();
    context_name = "after the case";
    repeat (64) begin
      tick();
      if (frc_valid)
        error($sformatf("unexpected force beat %h (%s)", frc_data, force_fields(frc_data)));
      if (errors > 0)
        break;
    end
  endtask

  // Reset sweeps
  // A J line places one reset against the next position beat or AXI transfer, exactly to the
  // cycle, so a sweep file can start the reset in every cycle of a transfer between the clocks.
  // The sweep files run with the steady timing, so no gap, stall or channel delay moves a transfer.
  localparam int ANCHOR_POSITION = 0;
  localparam int ANCHOR_HOLD = 1;
  localparam int ANCHOR_CONTROL = 2;
  localparam int GROUPS = 8;

  bit           sweep_armed = 1'b0;
  int           sweep_anchor = 0;
  longint       sweep_offset = 0;
  longint       sweep_positions = 0;
  longint       sweep_launches = 0;
  longint       sweep_fire_cycle = -1;
  longint       sweep_offer_cycle = -1;
  longint       sweep_offered = -1;
  logic [127:0] sweep_held [$];
  bit           sweep_cut = 1'b0;
  bit           sweep_watch = 1'b0;
  longint       sweep_response_cycle = -1;
  int           sweep_line_number = 0;
  bit           sweep_either = 1'b0;
  logic [1:0]   sweep_codes [2];
  int           sweep_code = -1;

  // Outcome of the last sweep, where the interface allows two
  int           choice = -1;
  bit           choice_open = 1'b0;
  bit           choice_read = 1'b0;
  int           choice_line = 0;
  int           choice_group = -1;
  string        group_names [GROUPS];
  int           group_count = 0;
  int           group_outcomes [GROUPS][2];

  function automatic string outcome_name(int outcome);
    return outcome == 0 ? "transfer before the reset" : "reset before the transfer";
  endfunction

  task automatic sweep_arm(int domain, longint cycles, int anchor, longint offset, int line);
    wait_reset(line);
    reset_domain = domain;
    reset_cycles = cycles;
    reset_trigger = TRIGGER_SWEEP;
    reset_armed = 1'b1;
    sweep_armed = 1'b1;
    sweep_anchor = anchor;
    sweep_offset = offset;
    sweep_positions = positions_accepted;
    sweep_launches = launches_by_phase[0] + launches_by_phase[1];
    sweep_fire_cycle = -1;
    sweep_watch = 1'b0;
    sweep_response_cycle = -1;
    sweep_either = 1'b0;
    sweep_code = -1;
  endtask

  // Runs after reset_tick, so a reset fired here acts in the same cycle as one fired there
  task automatic sweep_tick();
    if (sweep_watch && s_axi_bvalid && sweep_response_cycle < 0)
      sweep_response_cycle = cycle;

    // A U write may get either response, so the bench takes the code from the port here, before
    // control_sample compares it, and judges it with the outcome
    if (sweep_either && s_axi_bvalid && transfer_busy && transfer_write && sweep_code < 0) begin
      sweep_code = int'(s_axi_bresp);
      transfer_response = s_axi_bresp;
    end

    // The held beat must be taken in the cycle in which it is offered
    if (sweep_offered >= 0 && cycle == sweep_offered + 1) begin
      if (positions_accepted == sweep_positions)
        error($sformatf("line %0d: held position beat not accepted in cycle %0d", sweep_line_number, sweep_offered));
      sweep_offered = -1;
    end

    // A sweep's reset is fired only here, so a reset that another trigger fires would move the sweep
    if (sweep_armed && reset_active)
      fatal($sformatf("line %0d: a reset fired while the sweep was armed", sweep_line_number));

    if (sweep_armed && !reset_active) begin
      case (sweep_anchor)
        ANCHOR_POSITION: begin
          if (sweep_fire_cycle < 0 && positions_accepted > sweep_positions)
            sweep_fire_cycle = cycle + sweep_offset;
        end
        ANCHOR_CONTROL: begin
          if (sweep_fire_cycle < 0 && launches_by_phase[0] + launches_by_phase[1] > sweep_launches) begin
            sweep_fire_cycle = cycle + sweep_offset;
            sweep_watch = 1'b1;
          end
        end
        default: begin
          // The beat is taken out of the stream in the cycle in which position_tick would offer it.
          // After a taken beat only the steady timing draws no gap.
          if (sweep_fire_cycle < 0 && position_queue.size() > 0
              && (position_taken ? steady : !pos_valid && position_gap == 0)) begin
            while (position_queue.size() > 0)
              sweep_held.push_back(position_queue.pop_front());
            sweep_fire_cycle = cycle;
            sweep_offer_cycle = cycle + sweep_offset;
            sweep_positions = positions_accepted;
          end
        end
      endcase
      if (sweep_fire_cycle >= 0 && cycle == sweep_fire_cycle) begin
        sweep_armed = 1'b0;
        sweep_cut = transfer_busy || request_valid;
        fire_reset();

        // A and Q do not see the held beat, so Z waits for it as for an armed reset
        reset_armed = sweep_held.size() > 0;
      end
    end

    if (sweep_held.size() > 0 && cycle == sweep_offer_cycle) begin
      while (sweep_held.size() > 0)
        position_queue.push_front(sweep_held.pop_back());
      sweep_offered = cycle;
      reset_armed = 1'b0;
    end
  endtask

  task automatic choice_close();
    if (choice_open && !choice_read)
      error($sformatf("line %0d: no read decided the outcome of the sweep", choice_line));
    choice_open = 1'b0;
  endtask

  function automatic int group_index(string name);
    for (int g = 0; g < group_count; g++)
      if (group_names[g] == name)
        return g;
    if (group_count == GROUPS)
      return -1;
    group_names[group_count] = name;
    group_outcomes[group_count] = '{0, 0};
    group_count++;
    return group_count - 1;
  endfunction

  task automatic choice_decide(int outcome);
    choice = outcome;
    if (choice_group >= 0)
      group_outcomes[choice_group][outcome]++;
    $display("cycle %0d: line %0d: %s", cycle, choice_line, outcome_name(outcome));
    if (sweep_either && sweep_code >= 0 && sweep_code != int'(sweep_codes[outcome]))
      error($sformatf("line %0d: the swept write got bresp %0d, which belongs to the other outcome",
                      choice_line, sweep_code));
  endtask

  task automatic choice_start(string mode, string group, int line, output bit ok);
    choice_close();
    choice_open = 1'b1;
    choice_read = 1'b0;
    choice_line = line;
    choice_group = group_index(group);
    choice = -1;
    ok = choice_group >= 0;
    // A write that a core reset holds is answered only after release, so an earlier answer means
    // that the core took the write before the reset and the reset then cleared its effect
    if (mode == "late") begin
      if (sweep_response_cycle < 0)
        error($sformatf("line %0d: the swept write was never answered", line));
      else
        choice_decide(sweep_response_cycle > core_rise ? 1 : 0);
    end else if (mode == "cut") begin
      if (!sweep_cut)
        choice_decide(0);
    end else if (mode != "free") begin
      ok = 1'b0;
    end
  endtask

  task automatic choice_check(logic [11:0] address, logic [31:0] first, logic [31:0] second,
                              logic [31:0] mask, int line);
    logic [31:0] value;
    bit          is_first;
    bit          is_second;
    control_request(1'b0, address, 32'h0, 32'h0, 2'd0, line, 1'b0, 1'b0);
    wait_control(line);
    value = read_last_beat[31:0] & mask;
    is_first = value == (first & mask);
    is_second = value == (second & mask);
    if (!choice_open) begin
      error($sformatf("line %0d: K read outside a sweep with two outcomes", line));
    end else if (!is_first && !is_second) begin
      error($sformatf("line %0d: read of %h: expected %h or %h under mask %h, got %h",
                      line, address, first & mask, second & mask, mask, read_last_beat[31:0]));
    end else if (choice < 0) begin
      if (is_first != is_second)
        choice_decide(is_second ? 1 : 0);
    end else if (choice == 0 ? !is_first : !is_second) begin
      error($sformatf("line %0d: read of %h: got %h, which belongs to the other outcome (%s expected)",
                      line, address, read_last_beat[31:0], outcome_name(choice)));
    end
    choice_read = 1'b1;
  endtask

  // Lines of the sweep files
  task automatic sweep_line(string op, string words [$], int line, output bit ok);
    bit ok_field;
    int fields;
    fields = words.size() - 1;
    ok = 1'b0;
    case (op)
      "J": begin
        int domain;
        int anchor;
        longint cycles;
        longint offset;
        if (fields != 4)
          return;
        domain = domain_code(words[1]);
        cycles = parse_decimal(words[2], ok_field);
        anchor = words[3] == "pos" ? ANCHOR_POSITION : words[3] == "hold" ? ANCHOR_HOLD
               : words[3] == "axi" ? ANCHOR_CONTROL : -1;
        offset = parse_decimal(words[4], ok);
        ok &= ok_field && domain != 0 && cycles >= RESET_ACTS && anchor >= 0;
        // A core reset drops queued beats, so only a control reset can hold one back
        ok &= anchor != ANCHOR_HOLD || domain == DOMAIN_CONTROL;
        if (ok) begin
          sweep_line_number = line;
          sweep_arm(domain, cycles, anchor, offset, line);
        end
      end
      "L", "D": begin
        logic [11:0] address;
        logic [31:0] data;
        logic [1:0] response;
        logic [1:0] other;
        if (fields != (op == "D" ? 4 : 3))
          return;
        address = 12'(parse_hex(words[1], ok));
        data = 32'(parse_hex(words[2], ok_field));
        ok &= ok_field;
        response = 2'(parse_hex(words[3], ok_field));
        ok &= ok_field;
        other = op == "D" ? 2'(parse_hex(words[4], ok_field)) : response;
        ok &= ok_field;
        if (ok) begin
          sweep_either = op == "D";
          sweep_codes = '{response, other};
          control_request(1'b1, address, data, '0, response, line, 1'b0, 1'b0, 1'b1);
          wait_control(line);
        end
      end
      "K": begin
        logic [11:0] address;
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] mask;
        if (fields != 4)
          return;
        address = 12'(parse_hex(words[1], ok));
        first = 32'(parse_hex(words[2], ok_field));
        ok &= ok_field;
        second = 32'(parse_hex(words[3], ok_field));
        ok &= ok_field;
        mask = 32'(parse_hex(words[4], ok_field));
        ok &= ok_field;
        if (ok)
          choice_check(address, first, second, mask, line);
      end
      "C": begin
        if (fields == 2)
          choice_start(words[1], words[2], line, ok);
      end
      default: ;
    endcase
  endtask

  // Each reset run also plays the sweeps of its own domain
  task automatic play_sweeps();
    string domain;
    case (test_name)
      "reset_core": domain = "core";
      "reset_ctl": domain = "ctl";
      "reset_both": domain = "both";
      default: return;
    endcase
    steady = 1'b1;
    context_name = {"sweeps of the ", domain, " reset"};
    group_count = 0;
    play_case({"tests/cases/sweep_", domain, ".txt"});
    choice_close();

    // A sweep that reaches across its transfer sees both outcomes
    for (int g = 0; g < group_count; g++) begin
      $display("sweep %s: %0d times %s, %0d times %s", group_names[g],
               group_outcomes[g][0], outcome_name(0), group_outcomes[g][1], outcome_name(1));
      if (group_outcomes[g][0] == 0 || group_outcomes[g][1] == 0)
        error($sformatf("sweep %s of the %s reset saw only one outcome", group_names[g], domain));
    end
  endtask

  // Run
  initial begin
    string case_name;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("initial_reset=%d", initial_reset_edges))
      initial_reset_edges = INITIAL_RESET_CYCLES + 1;
    if (initial_reset_edges == 1)
      fatal("+initial_reset=1: give 0 for no initial reset or at least 2 clk edges");
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;

    steady = test_name == "workload";
    long_stalls = test_name == "backpressure";
    alternate_phases = test_name == "phases";
    random_phases = test_name == "random";
    for (int stream = 0; stream < 3; stream++)
      random_state[stream] = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0003) ^ (32'(stream) << 24) ^ 32'(test_name.len());
    foreach (random_state[stream]) begin
      for (int i = 0; i < test_name.len(); i++)
        random_state[stream] = (random_state[stream] << 5) ^ (random_state[stream] >> 27) ^ 32'(test_name.getc(i));
      if (random_state[stream] == 0)
        random_state[stream] = 32'h1;
    end

    $assertoff;
    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none

    // Both resets are low from time 0, so the first clk edge samples them before the first tick.
    // With +initial_reset=0 the unit starts without any reset.
    running = 1'b1;
    context_name = "initial reset";
    $display("initial reset: both resets low for %0d clk edges", initial_reset_edges);
    if (initial_reset_edges == 0) begin
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end else begin
      reset_domain = DOMAIN_BOTH;
      reset_cycles = initial_reset_edges - 1;
      reset_trigger = TRIGGER_NOW;
      reset_armed = 1'b1;
      wait_reset(0);
    end

    if (test_name == "")
      fatal("no +test given");
    play_case({"tests/cases/", case_name, ".txt"});
    wait_for_strays();

    case (test_name)
      "reset_core": step_after_reset(DOMAIN_CORE, "core reset then a step in the first cycle");
      "reset_ctl": begin
        control_resets_in_transfer();
        step_after_reset(DOMAIN_CONTROL, "control reset then a read in the first cycle");
        table_write_before_ready();
      end
      "reset_both": begin
        step_after_reset(DOMAIN_BOTH, "both resets then a step in the first cycle");
        core_reset_in_seed_transfer();
      end
      default: ;
    endcase
    wait_for_strays();
    play_sweeps();
    wait_for_strays();

    $display("step ends taken on a ctl_clk edge %0d, between %0d; AXI launches after a ctl_clk edge %0d, one cycle later %0d",
             step_ends_by_phase[1], step_ends_by_phase[0], launches_by_phase[0], launches_by_phase[1]);
    if (alternate_phases && (step_ends_by_phase[0] == 0 || step_ends_by_phase[1] == 0 ||
                             launches_by_phase[0] == 0 || launches_by_phase[1] == 0))
      error("the run did not place step ends and AXI launches on both phases");

    report_throughput();
    finish_run();
  end

endmodule
