// Hand-written stand-in for zfeq_core, for testing the top-level scan check: eight chains of two kit scan flops,
// with a clock gate on chain 3 and a buffer in chain 5.
module zfeq_core (clk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire scan_en_buffered;
 wire gated_clk;
 wire \u_unit.first_q[0] ;
 wire \u_unit.first_q[1] ;
 wire \u_unit.first_q[2] ;
 wire \u_unit.first_q[3] ;
 wire \u_unit.first_q[4] ;
 wire \u_unit.first_q[5] ;
 wire \u_unit.first_q[6] ;
 wire \u_unit.first_q[7] ;
 wire chain5_buffered;

 sg13g2_buf_2 scan_en_buffer (.A(scan_en),
    .X(scan_en_buffered));
 sg13g2_slgcp_1 \u_unit.u_clock_gate  (.GATE(1'b0),
    .SCE(scan_en_buffered),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_unit.first_q[0]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[0] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[0]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(\u_unit.first_q[0] ),
    .SCE(scan_en_buffered), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[1]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[1] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[1]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(\u_unit.first_q[1] ),
    .SCE(scan_en_buffered), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[2]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[2] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[2]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(\u_unit.first_q[2] ),
    .SCE(scan_en_buffered), .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[3]$_DFF_PN0_  (.CLK(gated_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[3] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[3]$_DFF_PN0_  (.CLK(gated_clk), .D(1'b0), .RESET_B(rst_n),
    .SCD(\u_unit.first_q[3] ), .SCE(scan_en_buffered), .Q(scan_out[3]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[4]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[4]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[4] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[4]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(\u_unit.first_q[4] ),
    .SCE(scan_en_buffered), .Q(scan_out[4]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[5]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[5]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[5] ));
 sg13g2_buf_1 chain5_buffer (.A(\u_unit.first_q[5] ),
    .X(chain5_buffered));
 sg13g2_sdfrbpq_1 \u_unit.second_q[5]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain5_buffered),
    .SCE(scan_en_buffered), .Q(scan_out[5]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[6]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[6]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[6] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[6]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(\u_unit.first_q[6] ),
    .SCE(scan_en_buffered), .Q(scan_out[6]));
 sg13g2_sdfrbpq_1 \u_unit.first_q[7]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[7]),
    .SCE(scan_en_buffered), .Q(\u_unit.first_q[7] ));
 sg13g2_sdfrbpq_1 \u_unit.second_q[7]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(\u_unit.first_q[7] ),
    .SCE(scan_en_buffered), .Q(scan_out[7]));
endmodule
