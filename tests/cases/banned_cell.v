// ============================================================================
// banned_cell.v : bank netlist left with one banned inverter
// ============================================================================
// The banned-cell check must refuse this netlist as a level's post-ECO
// netlist. The inverter has an escaped name, as write_verilog gives a bus bit.
module erb_bank (clk,
    rst_n,
    scan_en,
    test_mode,
    \wr_data[0] ,
    rd_data_valid);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input \wr_data[0] ;
 output rd_data_valid;

 wire net1;
 wire \data_n[0] ;

 sg13g2_buf_2 input1 (.A(\wr_data[0] ),
    .X(net1));
 sg13g2_inv_1 \data_n[0]_inv  (.A(net1),
    .Y(\data_n[0] ));
 sg13g2_sdfrbpq_1 \rd_data_valid_reg  (.Q(rd_data_valid),
    .CLK(clk),
    .D(\data_n[0] ),
    .RESET_B(rst_n),
    .SCD(net1),
    .SCE(scan_en));
endmodule
