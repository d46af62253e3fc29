module banting_dir (clk,
    ring_clk,
    req_valid,
    ring_in,
    req_credit,
    ring_out);
 input clk;
 input ring_clk;
 input req_valid;
 input ring_in;
 output req_credit;
 output ring_out;

 wire clk_root;
 wire [1:0] clk_trunk;
 wire request_n;
 wire request;
 wire bank_credit;
 wire credit_n;
 wire ring_n;

 BUFx4_ASAP7_75t_R clk_root_buffer (.A(clk),
    .Y(clk_root));
 HB4xp67_ASAP7_75t_R clk_trunk_0 (.A(clk_root),
    .Y(clk_trunk[0]));
 BUFx4_ASAP7_75t_R clk_trunk_1 (.A(clk_trunk[0]),
    .Y(clk_trunk[1]));

 DFFHQNx1_ASAP7_75t_R request_q (.CLK(clk_root),
    .D(req_valid),
    .QN(request_n));
 INVx1_ASAP7_75t_R request_drive (.A(request_n),
    .Y(request));
 DFFHQNx1_ASAP7_75t_R credit_q (.CLK(clk_root),
    .D(bank_credit),
    .QN(credit_n));
 INVx1_ASAP7_75t_R credit_drive (.A(credit_n),
    .Y(req_credit));
 DFFHQNx1_ASAP7_75t_R ring_q (.CLK(ring_clk),
    .D(ring_in),
    .QN(ring_n));
 INVx1_ASAP7_75t_R ring_drive (.A(ring_n),
    .Y(ring_out));

 dir_bank u_bank0 (.clk(clk_trunk[1]),
    .req_valid(request),
    .ring_status(ring_n),
    .req_credit(bank_credit));
endmodule
