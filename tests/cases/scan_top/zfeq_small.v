// Hand-written stand-in for the top netlist, for testing the top-level scan check: the clamps of the eight core
// chains with their enable from test_mode alone, chain 8 of three kit scan flops on reg_clk, chain 9 of three
// on clk, and the test-mode gates of pwr_req and of the core's reset.
module zfeq (clk,
    rst_n,
    smp_valid,
    smp_data,
    est_valid,
    est_data,
    sym_valid,
    sym_data,
    reg_clk,
    reg_rst_n,
    reg_req,
    reg_we,
    reg_addr,
    reg_wdata,
    reg_ack,
    reg_rdata,
    pwr_req,
    pwr_ack,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input smp_valid;
 input [47:0] smp_data;
 input est_valid;
 input [23:0] est_data;
 output sym_valid;
 output [47:0] sym_data;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_we;
 input [7:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 output pwr_req;
 input pwr_ack;
 input scan_en;
 input test_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire clk_tree;
 wire reg_clk_tree;
 wire scan_en_tree;
 wire core_rst_n;
 wire domain_released;
 wire test_mode_tree;
 wire [7:0] core_scan_out;
 wire \u_power_ctrl.pwr_req_q ;
 wire \u_regs.ctrl_q ;
 wire chain8_inverted;
 wire chain8_restored;
 wire chain8_last;
 wire \u_domain_stage.open_q ;
 wire \u_domain_stage.release_q ;
 wire open_q_buffered;

 // CLOCKS AND SCAN ENABLE
 sg13g2_buf_4 clk_buffer (.A(clk),
    .X(clk_tree));
 sg13g2_buf_4 reg_clk_buffer (.A(reg_clk),
    .X(reg_clk_tree));
 sg13g2_buf_2 scan_en_buffer (.A(scan_en),
    .X(scan_en_tree));

 // SWITCHED DOMAIN
 sg13g2_or2_1 release_override (.A(\u_domain_stage.release_q ),
    .B(test_mode),
    .X(domain_released));
 sg13g2_and2_1 core_reset_gate (.A(rst_n),
    .B(domain_released),
    .X(core_rst_n));
 zfeq_core u_core (.clk(clk_tree),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({ scan_in[7], scan_in[6], scan_in[5], scan_in[4], scan_in[3], scan_in[2], scan_in[1], scan_in[0] }),
    .scan_out(core_scan_out));

 // CLAMPS
 sg13g2_buf_2 test_mode_buffer (.A(test_mode),
    .X(test_mode_tree));
 sg13g2_and2_1 \clamp_scan_out[0].u_clamp_scan_out.u_and  (.A(core_scan_out[0]), .B(test_mode_tree), .X(scan_out[0]));
 sg13g2_and2_1 \clamp_scan_out[1].u_clamp_scan_out.u_and  (.A(core_scan_out[1]), .B(test_mode_tree), .X(scan_out[1]));
 sg13g2_and2_1 \clamp_scan_out[2].u_clamp_scan_out.u_and  (.A(core_scan_out[2]), .B(test_mode_tree), .X(scan_out[2]));
 sg13g2_and2_1 \clamp_scan_out[3].u_clamp_scan_out.u_and  (.A(core_scan_out[3]), .B(test_mode_tree), .X(scan_out[3]));
 sg13g2_and2_1 \clamp_scan_out[4].u_clamp_scan_out.u_and  (.A(core_scan_out[4]), .B(test_mode_tree), .X(scan_out[4]));
 sg13g2_and2_1 \clamp_scan_out[5].u_clamp_scan_out.u_and  (.A(core_scan_out[5]), .B(test_mode_tree), .X(scan_out[5]));
 sg13g2_and2_1 \clamp_scan_out[6].u_clamp_scan_out.u_and  (.A(core_scan_out[6]), .B(test_mode_tree), .X(scan_out[6]));
 sg13g2_and2_1 \clamp_scan_out[7].u_clamp_scan_out.u_and  (.A(core_scan_out[7]), .B(test_mode_tree), .X(scan_out[7]));

 // CHAIN 8 ON REG_CLK
 sg13g2_sdfrbpq_1 \u_regs.ctrl_q$_DFFE_PN0P_  (.CLK(reg_clk_tree), .D(1'b0), .RESET_B(reg_rst_n), .SCD(scan_in[8]),
    .SCE(scan_en_tree), .Q(\u_regs.ctrl_q ));
 sg13g2_inv_1 chain8_inverter (.A(\u_regs.ctrl_q ),
    .Y(chain8_inverted));
 sg13g2_inv_1 chain8_restorer (.A(chain8_inverted),
    .Y(chain8_restored));
 sg13g2_sdfrbpq_1 \u_power_ctrl.pwr_req_q$_DFF_PN0_  (.CLK(reg_clk_tree), .D(1'b0), .RESET_B(reg_rst_n),
    .SCD(chain8_restored), .SCE(scan_en_tree), .Q(\u_power_ctrl.pwr_req_q ));
 sg13g2_sdfrbpq_1 \u_power_ctrl.open_q$_DFF_PN0_  (.CLK(reg_clk_tree), .D(1'b0), .RESET_B(reg_rst_n),
    .SCD(\u_power_ctrl.pwr_req_q ), .SCE(scan_en_tree), .Q(chain8_last));
 sg13g2_or2_1 pwr_req_override (.A(\u_power_ctrl.pwr_req_q ),
    .B(test_mode),
    .X(pwr_req));
 assign scan_out[8] = chain8_last;

 // CHAIN 9 ON CLK
 sg13g2_sdfrbpq_1 \u_domain_stage.open_q$_DFFE_PP0P_  (.CLK(clk_tree), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[9]),
    .SCE(scan_en_tree), .Q(\u_domain_stage.open_q ));
 sg13g2_buf_1 chain9_buffer (.A(\u_domain_stage.open_q ),
    .X(open_q_buffered));
 sg13g2_sdfrbpq_1 \u_domain_stage.release_q$_DFFE_PP0P_  (.CLK(clk_tree), .D(1'b0), .RESET_B(rst_n),
    .SCD(open_q_buffered), .SCE(scan_en_tree), .Q(\u_domain_stage.release_q ));
 sg13g2_sdfrbpq_1 \u_symbol_port.sym_valid$_DFF_PP0_  (.CLK(clk_tree), .D(1'b0), .RESET_B(rst_n),
    .SCD(\u_domain_stage.release_q ), .SCE(scan_en_tree), .Q(sym_valid));
 sg13g2_buf_1 scan_out9_buffer (.A(sym_valid),
    .X(scan_out[9]));
endmodule
