// Bad case for the scan port check: scan_in also feeds logic, and one scan enable follows a register
module acl_slice (clk, scan_en, scan_in, data, q);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 input data;
 output q;
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 AND2x2_ASAP7_75t_R leak (.A(net1),
    .B(data),
    .Y(net2));
 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(net2),
    .SE(scan_en),
    .SI(net1),
    .QN(net3));
 SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .D(data),
    .SE(net3),
    .SI(net3),
    .QN(q));
endmodule
