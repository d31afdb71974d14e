// Top level of the zero-forcing block equalizer, with the switched-domain core and the always-on strip.
module zfeq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        est_valid,
  input  logic [23:0] est_data,
  output logic        sym_valid,
  output logic [47:0] sym_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        pwr_req,
  input  logic        pwr_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // CORE OUTPUTS, BEFORE AND AFTER THE CLAMPS
  logic        core_sym_valid;
  logic [47:0] core_sym_data;
  logic        core_cfg_ack;
  logic        core_sts_ack;
  logic [88:0] core_sts_snapshot;
  logic [7:0]  core_scan_out;

  logic        clamped_sym_valid;
  logic [47:0] clamped_sym_data;
  logic        clamped_cfg_ack;
  logic        clamped_sts_ack;
  logic [88:0] clamped_sts_snapshot;
  logic [7:0]  clamped_scan_out;

  // STRIP SIGNALS
  logic        clamp_open;
  logic        core_rst_n;
  logic        strip_rst_n;
  logic        reg_rst_sync_n;
  logic        power_request;
  logic [2:0]  power_state;
  logic        clamp_open_request;
  logic        domain_release_request;

  logic        cfg_req;
  logic        cfg_enable;
  logic [2:0]  cfg_k_minus_1;
  logic [31:0] cfg_codes;
  logic [15:0] cfg_scramble;
  logic        sts_req;

  // SWITCHED DOMAIN
  zfeq_core u_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (core_scan_out),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .sym_valid     (core_sym_valid),
    .sym_data      (core_sym_data),
    .cfg_req       (cfg_req),
    .cfg_enable    (cfg_enable),
    .cfg_k_minus_1 (cfg_k_minus_1),
    .cfg_codes     (cfg_codes),
    .cfg_scramble  (cfg_scramble),
    .cfg_ack       (core_cfg_ack),
    .sts_req       (sts_req),
    .sts_ack       (core_sts_ack),
    .sts_snapshot  (core_sts_snapshot)
  );

  // CLAMPS
  zfeq_clamp u_clamp_sym_valid (
    .data       (core_sym_valid),
    .clamp_open (clamp_open),
    .clamped    (clamped_sym_valid)
  );

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : clamp_sym_data
    zfeq_clamp u_clamp_sym_data (
      .data       (core_sym_data[bit_index]),
      .clamp_open (clamp_open),
      .clamped    (clamped_sym_data[bit_index])
    );
  end

  zfeq_clamp u_clamp_cfg_ack (
    .data       (core_cfg_ack),
    .clamp_open (clamp_open),
    .clamped    (clamped_cfg_ack)
  );

  zfeq_clamp u_clamp_sts_ack (
    .data       (core_sts_ack),
    .clamp_open (clamp_open),
    .clamped    (clamped_sts_ack)
  );

  for (genvar bit_index = 0; bit_index < 89; bit_index++) begin : clamp_sts_snapshot
    zfeq_clamp u_clamp_sts_snapshot (
      .data       (core_sts_snapshot[bit_index]),
      .clamp_open (clamp_open),
      .clamped    (clamped_sts_snapshot[bit_index])
    );
  end

  // Scan outputs open in test mode alone. The chains end on flops without reset,
  // which would leave the ports unknown and toggling in functional mode, and
  // test mode holds the domain on.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : clamp_scan_out
    zfeq_clamp u_clamp_scan_out (
      .data       (core_scan_out[bit_index]),
      .clamp_open (test_mode),
      .clamped    (clamped_scan_out[bit_index])
    );
  end

  // REGISTER PORT
  zfeq_regs u_regs (
    .clk           (reg_clk),
    .rst_n         (reg_rst_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rst_sync_n    (reg_rst_sync_n),
    .power_request (power_request),
    .power_state   (power_state),
    .core_rst_n    (core_rst_n),
    .cfg_req       (cfg_req),
    .cfg_enable    (cfg_enable),
    .cfg_k_minus_1 (cfg_k_minus_1),
    .cfg_codes     (cfg_codes),
    .cfg_scramble  (cfg_scramble),
    .cfg_ack       (clamped_cfg_ack),
    .sts_req       (sts_req),
    .sts_ack       (clamped_sts_ack),
    .sts_snapshot  (clamped_sts_snapshot)
  );

  // POWER SEQUENCING
  zfeq_power_ctrl u_power_ctrl (
    .clk                    (reg_clk),
    .rst_n                  (reg_rst_sync_n),
    .test_mode              (test_mode),
    .power_request          (power_request),
    .pwr_ack                (pwr_ack),
    .pwr_req                (pwr_req),
    .clamp_open_request     (clamp_open_request),
    .domain_release_request (domain_release_request),
    .state                  (power_state)
  );

  zfeq_domain_stage u_domain_stage (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .clamp_open_request     (clamp_open_request),
    .domain_release_request (domain_release_request),
    .clamp_open             (clamp_open),
    .core_rst_n             (core_rst_n),
    .strip_rst_n            (strip_rst_n)
  );

  // SYMBOL OUTPUT
  zfeq_symbol_port u_symbol_port (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .clamped_valid (clamped_sym_valid),
    .clamped_data  (clamped_sym_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data)
  );

  // SCAN OUTPUTS
  // Chains 8 and 9 run through the strip flops and are stitched by the flow.
  assign scan_out = {2'b00, clamped_scan_out};

endmodule
