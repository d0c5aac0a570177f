module pipit_ssm (clk,
    hdr_ready,
    ring_out_vld,
    hdr_data,
    scan_in);
 input clk;
 output hdr_ready;
 output ring_out_vld;
 output [1:0] hdr_data;
 input [2:0] scan_in;

endmodule
