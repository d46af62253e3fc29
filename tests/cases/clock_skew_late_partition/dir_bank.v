module dir_bank (clk,
    req_valid,
    ring_status,
    req_credit);
 input clk;
 input req_valid;
 input ring_status;
 output req_credit;

 wire valid_d;
 wire status_n;

 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk),
    .D(req_valid),
    .QN(valid_d));
 INVx1_ASAP7_75t_R credit_drive (.A(valid_d),
    .Y(req_credit));
 DFFHQNx1_ASAP7_75t_R status_q (.CLK(clk),
    .D(ring_status),
    .QN(status_n));
endmodule
