// Register port with the configuration and status handshakes to the core.
module zfeq_regs (
  input  logic        clk,              // reg_clk
  input  logic        rst_n,            // reg_rst_n port
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        rst_sync_n,       // for the power controller
  output logic        power_request,
  input  logic [2:0]  power_state,
  input  logic        core_rst_n,       // the core's combined reset, asynchronous

  output logic        cfg_req,
  output logic        cfg_enable,
  output logic [2:0]  cfg_k_minus_1,
  output logic [31:0] cfg_codes,
  output logic [15:0] cfg_scramble,
  input  logic        cfg_ack,          // clk, through a clamp

  output logic        sts_req,
  input  logic        sts_ack,          // clk, through a clamp
  input  logic [88:0] sts_snapshot      // clk, held by the core while sts_ack is 1
);

  localparam logic [7:0] ADDR_CTRL          = 8'h00;
  localparam logic [7:0] ADDR_CODE_SEL      = 8'h04;
  localparam logic [7:0] ADDR_SCRAMBLE      = 8'h08;
  localparam logic [7:0] ADDR_COMMIT        = 8'h0C;
  localparam logic [7:0] ADDR_POWER         = 8'h10;
  localparam logic [7:0] ADDR_STATUS        = 8'h14;
  localparam logic [7:0] ADDR_SLOT_COUNT    = 8'h18;
  localparam logic [7:0] ADDR_ENGINE_CYCLES = 8'h1C;

  localparam logic [2:0] POWER_ON = 3'd4;

  logic        core_side_reset_in_n;
  logic        core_side_rst_n;
  logic        bus_rst_n;
  logic        cfg_ack_synced;
  logic        sts_ack_synced;

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access;
  logic        write;
  logic        commit_write;
  logic [31:0] read_value;

  logic        enable_q;
  logic [2:0]  k_minus_1_q;
  logic [31:0] codes_q;
  logic [15:0] scramble_q;
  logic        request_q;

  logic        committed_enable_q;
  logic [2:0]  committed_k_minus_1_q;
  logic [31:0] committed_codes_q;
  logic [15:0] committed_scramble_q;
  logic        commit_queued_q;     // committed copy not yet loaded into a transfer
  logic        pending_q;           // COMMIT.PENDING

  logic        cfg_enable_q;
  logic [2:0]  cfg_k_minus_1_q;
  logic [31:0] cfg_codes_q;
  logic [15:0] cfg_scramble_q;
  logic        cfg_req_q;
  logic        cfg_wait_q;          // waiting for cfg_ack to fall
  logic        core_current_q;      // the core holds the committed copy
  logic        cfg_start;
  logic        cfg_taken;

  logic        sts_req_q;
  logic        sts_wait_q;          // waiting for sts_ack to fall
  logic        sts_taken;
  logic [31:0] slot_count_q;
  logic [23:0] engine_cycles_q;
  logic [7:0]  late_count_q;
  logic [7:0]  overrun_count_q;
  logic [7:0]  est_early_count_q;
  logic [7:0]  est_late_count_q;
  logic        busy_q;
  logic [3:0]  changed_q;           // counts that moved in the last snapshot
  logic [3:0]  sticky_q;
  logic [3:0]  clear_mask;

  logic        core_on;
  logic        ready;

  // RESETS
  zfeq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_sync_n)
  );

  // State that follows the core is cleared at once by the core's reset, so a
  // reset pulse of any length is seen here, and released two reg_clk edges
  // after it ends.
  assign core_side_reset_in_n = core_rst_n & rst_n;

  zfeq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_side_reset_in_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_side_rst_n)
  );

  // The configuration bus is cleared by the core's reset alone, so that it is
  // never unknown after power-up and reg_rst_n cannot change it under a core
  // that is sampling it.
  zfeq_reset_sync u_bus_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (bus_rst_n)
  );

  // ACKNOWLEDGE SYNCHRONIZERS
  zfeq_sync u_cfg_ack_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .data_in  (cfg_ack),
    .data_out (cfg_ack_synced)
  );

  zfeq_sync u_sts_ack_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .data_in  (sts_ack),
    .data_out (sts_ack_synced)
  );

  // REGISTER ACCESS
  // One access per request. The cycle after an access is its acknowledge cycle,
  // in which a held request is not taken again.
  assign access       = reg_req && !ack_q;
  assign write        = access && reg_we;
  assign commit_write = write && (reg_addr == ADDR_COMMIT);

  assign core_on = (power_state == POWER_ON) && core_side_rst_n;
  assign ready   = core_on && core_current_q && cfg_enable_q;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:          read_value = {25'd0, k_minus_1_q, 3'd0, enable_q};
      ADDR_CODE_SEL:      read_value = codes_q;
      ADDR_SCRAMBLE:      read_value = {16'd0, scramble_q};
      ADDR_COMMIT:        read_value = {31'd0, pending_q};
      ADDR_POWER:         read_value = {25'd0, power_state, 3'd0, request_q};
      ADDR_STATUS:        read_value = {21'd0, core_on, ready, busy_q, 4'd0, sticky_q};
      ADDR_SLOT_COUNT:    read_value = slot_count_q;
      ADDR_ENGINE_CYCLES: read_value = {8'd0, engine_cycles_q};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= access;
      rdata_q <= (access && !reg_we) ? read_value : '0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      enable_q    <= 1'b0;
      k_minus_1_q <= '0;
      codes_q     <= '0;
      scramble_q  <= '0;
      request_q   <= 1'b0;
    end else if (write) begin
      if (reg_addr == ADDR_CTRL) begin
        enable_q    <= reg_wdata[0];
        k_minus_1_q <= reg_wdata[6:4];
      end
      if (reg_addr == ADDR_CODE_SEL) begin
        codes_q <= reg_wdata;
      end
      if (reg_addr == ADDR_SCRAMBLE) begin
        scramble_q <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_POWER) begin
        request_q <= reg_wdata[0];
      end
    end
  end

  // COMMITTED COPY
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      committed_enable_q    <= 1'b0;
      committed_k_minus_1_q <= '0;
      committed_codes_q     <= '0;
      committed_scramble_q  <= '0;
    end else if (commit_write) begin
      committed_enable_q    <= enable_q;
      committed_k_minus_1_q <= k_minus_1_q;
      committed_codes_q     <= codes_q;
      committed_scramble_q  <= scramble_q;
    end
  end

  // A COMMIT in the cycle that the core takes an older copy keeps PENDING set
  // and queues another transfer.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      commit_queued_q <= 1'b0;
      pending_q       <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_queued_q <= 1'b1;
      end else if (cfg_start) begin
        commit_queued_q <= 1'b0;
      end

      if (commit_write) begin
        pending_q <= 1'b1;
      end else if (cfg_taken && !commit_queued_q) begin
        pending_q <= 1'b0;
      end
    end
  end

  // CONFIGURATION HANDSHAKE
  // The bus is loaded only as cfg_req rises and holds until the next transfer,
  // which starts after cfg_ack has fallen.
  assign cfg_start = !cfg_req_q && !cfg_wait_q && core_on && (commit_queued_q || !core_current_q);
  assign cfg_taken = cfg_req_q && cfg_ack_synced && core_on;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      cfg_enable_q    <= 1'b0;
      cfg_k_minus_1_q <= '0;
      cfg_codes_q     <= '0;
      cfg_scramble_q  <= '0;
    end else if (cfg_start) begin
      cfg_enable_q    <= committed_enable_q;
      cfg_k_minus_1_q <= committed_k_minus_1_q;
      cfg_codes_q     <= committed_codes_q;
      cfg_scramble_q  <= committed_scramble_q;
    end
  end

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      cfg_req_q      <= 1'b0;
      cfg_wait_q     <= 1'b0;
      core_current_q <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_taken) begin
        cfg_req_q  <= 1'b0;
        cfg_wait_q <= 1'b1;
      end else if (cfg_wait_q && !cfg_ack_synced) begin
        cfg_wait_q <= 1'b0;
      end

      if (commit_write) begin
        core_current_q <= 1'b0;
      end else if (cfg_taken && !commit_queued_q) begin
        core_current_q <= 1'b1;
      end
    end
  end

  // STATUS HANDSHAKE
  // The snapshot is captured only in the cycle that the synchronized sts_ack
  // is seen, while the core holds it. Once the power state has left ON the
  // clamps may be closing, so an acknowledge is no longer taken.
  assign sts_taken = sts_req_q && sts_ack_synced && core_on;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      sts_req_q  <= 1'b0;
      sts_wait_q <= 1'b0;
    end else begin
      if (!sts_req_q && !sts_wait_q && core_on) begin
        sts_req_q <= 1'b1;
      end else if (sts_taken) begin
        sts_req_q  <= 1'b0;
        sts_wait_q <= 1'b1;
      end else if (sts_wait_q && !sts_ack_synced) begin
        sts_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      slot_count_q      <= '0;
      engine_cycles_q   <= '0;
      late_count_q      <= '0;
      overrun_count_q   <= '0;
      est_early_count_q <= '0;
      est_late_count_q  <= '0;
      busy_q            <= 1'b0;
      changed_q         <= '0;
    end else begin
      changed_q <= '0;
      if (sts_taken) begin
        slot_count_q      <= sts_snapshot[31:0];
        engine_cycles_q   <= sts_snapshot[55:32];
        late_count_q      <= sts_snapshot[63:56];
        overrun_count_q   <= sts_snapshot[71:64];
        est_early_count_q <= sts_snapshot[79:72];
        est_late_count_q  <= sts_snapshot[87:80];
        busy_q            <= sts_snapshot[88];
        changed_q[0]      <= sts_snapshot[63:56] != late_count_q;
        changed_q[1]      <= sts_snapshot[71:64] != overrun_count_q;
        changed_q[2]      <= sts_snapshot[79:72] != est_early_count_q;
        changed_q[3]      <= sts_snapshot[87:80] != est_late_count_q;
      end
    end
  end

  // STICKY FLAGS
  // Flags are set one cycle after the capture. A core reset that meets the
  // capture edge clears changed_q first, so a partly reset snapshot sets no flag.
  // A set wins over a write-one-to-clear in the same cycle.
  assign clear_mask = (write && (reg_addr == ADDR_STATUS)) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~clear_mask) | changed_q;
    end
  end

  // OUTPUTS
  assign reg_ack       = ack_q;
  assign reg_rdata     = rdata_q;
  assign power_request = request_q;

  assign cfg_req       = cfg_req_q;
  assign cfg_enable    = cfg_enable_q;
  assign cfg_k_minus_1 = cfg_k_minus_1_q;
  assign cfg_codes     = cfg_codes_q;
  assign cfg_scramble  = cfg_scramble_q;
  assign sts_req       = sts_req_q;

endmodule
