// AXI4-Lite slave and control registers, clocked by ctl_clk.
// Each channel carries one transaction at a time and every output comes from a register. A write
// to SEED or TABLE_HI becomes a request to the core, held with the write data until the core's
// done event, and only then is the write response sent. Core events arrive as strobes that are
// stable across one ctl_clk edge, so each is counted once.
module rxf_axi_regs (
  input  logic              clk,
  input  logic              rst,

  // AXI4-Lite slave
  input  logic              awvalid,
  output logic              awready,
  input  logic [11:2]       awaddr,
  input  logic              wvalid,
  output logic              wready,
  input  logic [31:0]       wdata,
  output logic              bvalid,
  input  logic              bready,
  output logic [1:0]        bresp,
  input  logic              arvalid,
  output logic              arready,
  input  logic [11:2]       araddr,
  output logic              rvalid,
  input  logic              rready,
  output logic [31:0]       rdata,
  output logic [1:0]        rresp,
  output logic              irq,

  // core state
  input  logic              core_busy,
  input  logic              core_ready,
  input  logic              core_reset,
  input  logic              parity,
  input  logic [31:0]       step_count,
  input  logic [7:0]        labels,
  input  logic [3:0][47:0]  energy,

  // core events
  input  logic              step_done,
  input  logic [31:0]       step_entry,
  input  logic              seq_error,
  input  logic              seed_done,
  input  logic              table_done,
  input  logic              table_error,

  // settings and requests for the core
  output logic [4:0]        shift,
  output logic [6:0]        exp_shift,
  output logic [3:0][15:0]  beta,
  output logic [63:0][15:0] exp_table,
  output logic              seed_request,
  output logic [31:0]       seed_value,
  output logic              table_request,
  output logic [7:0]        table_segment,
  output logic [63:0]       table_word
);

  localparam logic [31:0] BLOCK_ID = 32'h5258_4603;
  localparam logic [31:0] SEED_DEFAULT = 32'h9E37_79B9;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_SEED = 10'h005;
  localparam logic [9:0] ADDR_STEP_COUNT = 10'h006;
  localparam logic [9:0] ADDR_LOG_COUNT = 10'h007;
  localparam logic [9:0] ADDR_SWAP_LOG = 10'h008;
  localparam logic [9:0] ADDR_LABELS = 10'h009;
  localparam logic [9:0] ADDR_LOG_PEEK = 10'h00A;

  typedef enum logic [1:0] {
    WRITE_COLLECT,
    WRITE_CORE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  write_state_t write_state_next;

  logic        aw_held;
  logic        aw_held_next;
  logic        w_held;
  logic        w_held_next;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [9:0]  write_word;
  logic        write_go;
  logic        write_seed;
  logic        write_table_high;
  logic        write_local;
  logic        core_answer;
  logic        bvalid_next;

  logic        read_held;
  logic        read_held_next;
  logic        rvalid_next;
  logic [11:2] read_address;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [47:0] read_energy;

  logic [31:0] table_low;
  logic [31:0] seed_register;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic        seq_error_flag;
  logic        seq_error_flag_next;
  logic        log_overflow;
  logic        log_overflow_next;

  // A swap-log word keeps only the bits that carry information: step entry bits 31 to 8
  // and 2 to 0. Bits 7 to 3 of an entry are zero, and the read mux puts them back.
  logic [26:0] log_entry [16];
  logic [3:0]  log_head;
  logic [4:0]  log_count;
  logic        log_pop;
  logic        log_push;
  logic        log_drop;
  logic [3:0]  log_tail;

  // write channels
  assign write_word = write_address[11:2];
  assign write_seed = write_word == ADDR_SEED;
  assign write_table_high = write_address[11] && write_address[2];
  assign write_local = !write_seed && !write_table_high;
  assign write_go = write_state == WRITE_COLLECT && aw_held && w_held;
  assign core_answer = (seed_request && seed_done) || (table_request && table_done);

  always_comb begin
    write_state_next = write_state;
    aw_held_next = aw_held || (awvalid && awready);
    w_held_next = w_held || (wvalid && wready);
    bvalid_next = bvalid;
    case (write_state)
      WRITE_COLLECT: begin
        if (write_go && write_local) begin
          write_state_next = WRITE_RESPOND;
          bvalid_next = 1'b1;
        end else if (write_go) begin
          write_state_next = WRITE_CORE;
        end
      end
      WRITE_CORE: begin
        if (core_answer) begin
          write_state_next = WRITE_RESPOND;
          bvalid_next = 1'b1;
        end
      end
      default: begin
        if (bready) begin
          write_state_next = WRITE_COLLECT;
          bvalid_next = 1'b0;
          aw_held_next = 1'b0;
          w_held_next = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_COLLECT;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      seed_request <= 1'b0;
      table_request <= 1'b0;
    end else begin
      write_state <= write_state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready <= write_state_next == WRITE_COLLECT && !aw_held_next;
      wready <= write_state_next == WRITE_COLLECT && !w_held_next;
      bvalid <= bvalid_next;
      if (write_go) begin
        seed_request <= write_seed;
        table_request <= write_table_high;
        bresp <= RESP_OKAY;
      end
      if (core_answer) begin
        seed_request <= 1'b0;
        table_request <= 1'b0;
        bresp <= table_request && table_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      write_address <= awaddr;
    end
    if (wvalid && wready) begin
      write_data <= wdata;
    end
  end

  // requests to the core
  // The held write data is the request data, and the write channels stay closed until the answer.
  assign seed_value = write_data;
  assign table_segment = write_address[10:3];
  assign table_word = {write_data, table_low};

  // read channels
  assign read_word = read_address[11:2];
  assign read_energy = energy[read_word[2:1]];

  always_comb begin
    read_held_next = read_held;
    rvalid_next = rvalid;
    if (arvalid && arready) begin
      read_held_next = 1'b1;
    end
    if (read_held) begin
      read_held_next = 1'b0;
      rvalid_next = 1'b1;
    end
    if (rvalid && rready) begin
      rvalid_next = 1'b0;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONFIG: read_value = {17'd0, exp_shift, 3'd0, shift};
      ADDR_STATUS: read_value = {26'd0, parity, log_overflow, seq_error_flag, core_reset, core_ready, core_busy};
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      ADDR_SEED: read_value = seed_register;
      ADDR_STEP_COUNT: read_value = step_count;
      ADDR_LOG_COUNT: read_value = {27'd0, log_count};
      ADDR_SWAP_LOG: read_value = log_count == 5'd0 ? 32'd0
                                     : {log_entry[log_head][26:3], 5'd0, log_entry[log_head][2:0]};
      ADDR_LABELS: read_value = {24'd0, labels};
      ADDR_LOG_PEEK: read_value = log_count == 5'd0 ? 32'd0
                                     : {log_entry[log_head][26:3], 5'd0, log_entry[log_head][2:0]};
      default: begin
        if (read_word[9:2] == 8'h03) begin
          read_value = {16'd0, beta[read_word[1:0]]};
        end
        if (read_word[9:3] == 7'h02 && !read_word[0]) begin
          read_value = read_energy[31:0];
        end
        if (read_word[9:3] == 7'h02 && read_word[0]) begin
          read_value = {{16{read_energy[47]}}, read_energy[47:32]};
        end
        if (read_word[9:6] == 4'h1) begin
          read_value = {16'd0, exp_table[read_word[5:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_held <= read_held_next;
      arready <= !read_held_next && !rvalid_next;
      rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arvalid && arready) begin
      read_address <= araddr;
    end
    if (read_held) begin
      rdata <= read_value;
    end
  end

  assign rresp = RESP_OKAY;

  // swap log
  // A pop and a push in one cycle both take effect, so a full log that is read keeps the new entry.
  assign log_pop = read_held && read_word == ADDR_SWAP_LOG && log_count != 5'd0;
  assign log_push = step_done && (log_count != 5'd16 || log_pop);
  assign log_drop = step_done && log_count == 5'd16 && !log_pop;
  assign log_tail = log_head + log_count[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      log_head <= 4'd0;
      log_count <= 5'd0;
    end else begin
      if (log_pop) begin
        log_head <= log_head + 4'd1;
      end
      log_count <= log_count + {4'd0, log_push} - {4'd0, log_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) begin
      log_entry[log_tail] <= {step_entry[31:8], step_entry[2:0]};
    end
  end

  // status and interrupt
  // An event that sets a flag wins over a write that clears it in the same cycle.
  always_comb begin
    seq_error_flag_next = seq_error_flag;
    log_overflow_next = log_overflow;
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write_go && write_word == ADDR_STATUS) begin
      seq_error_flag_next = seq_error_flag && !write_data[3];
      log_overflow_next = log_overflow && !write_data[4];
    end
    if (write_go && write_word == ADDR_IRQ_STATUS) begin
      irq_status_next = irq_status & ~write_data[1:0];
    end
    if (write_go && write_word == ADDR_IRQ_ENABLE) begin
      irq_enable_next = write_data[1:0];
    end
    if (seq_error) begin
      seq_error_flag_next = 1'b1;
      irq_status_next[1] = 1'b1;
    end
    if (log_drop) begin
      log_overflow_next = 1'b1;
      irq_status_next[1] = 1'b1;
    end
    if (step_done) begin
      irq_status_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_error_flag <= 1'b0;
      log_overflow <= 1'b0;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq <= 1'b0;
    end else begin
      seq_error_flag <= seq_error_flag_next;
      log_overflow <= log_overflow_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= 5'd0;
      exp_shift <= 7'd0;
      beta <= '0;
      exp_table <= '0;
      table_low <= 32'd0;
      seed_register <= SEED_DEFAULT;
    end else begin
      if (write_go && write_word == ADDR_CONFIG) begin
        shift <= write_data[4:0];
        exp_shift <= write_data[14:8];
      end
      if (write_go && write_word[9:2] == 8'h03) begin
        beta[write_word[1:0]] <= write_data[15:0];
      end
      if (write_go && write_word[9:6] == 4'h1) begin
        exp_table[write_word[5:0]] <= write_data[15:0];
      end
      if (write_go && write_address[11] && !write_address[2]) begin
        table_low <= write_data;
      end
      if (seed_request && seed_done) begin
        seed_register <= write_data == 32'd0 ? SEED_DEFAULT : write_data;
      end
    end
  end

endmodule
