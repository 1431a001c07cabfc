module emap_bank (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 sg13g2_sdfrbpq_1 \u_pipe.seg0_q[0]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg0_q[0] ), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_pipe.seg0_q[1]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg0_q[1] ), .RESET_B(1'b1), .SCD(\u_pipe.seg0_q[0] ), .SCE(scan_en));
 assign scan_out[0] = \u_pipe.seg0_q[1] ;
 sg13g2_sdfrbpq_1 \u_pipe.seg1_q[0]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg1_q[0] ), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_pipe.seg1_q[1]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg1_q[1] ), .RESET_B(1'b1), .SCD(\u_pipe.seg1_q[0] ), .SCE(scan_en));
 assign scan_out[1] = \u_pipe.seg1_q[1] ;
 sg13g2_sdfrbpq_1 \u_pipe.seg2_q[0]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg2_q[0] ), .RESET_B(1'b1), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_pipe.seg2_q[1]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg2_q[1] ), .RESET_B(1'b1), .SCD(\u_pipe.seg2_q[0] ), .SCE(scan_en));
 assign scan_out[2] = \u_pipe.seg2_q[1] ;
 sg13g2_sdfrbpq_1 \u_pipe.seg3_q[0]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg3_q[0] ), .RESET_B(1'b1), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_pipe.seg3_q[1]$_DFF_PN0_  (.CLK(clk), .D(1'b0), .Q(\u_pipe.seg3_q[1] ), .RESET_B(1'b1), .SCD(\u_pipe.seg3_q[0] ), .SCE(scan_en));
 assign scan_out[3] = \u_pipe.seg3_q[1] ;
endmodule
