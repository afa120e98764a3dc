// Small block for the hand-off SDC checks, with one port of each of the top's port groups, two
// registers on clock branches of unequal delay, and a reset bypass whose unselected input is reached
// later than the registers' reset pins
module block (clk, rst_n, in_valid, reg_req, scan_en, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  input reg_req;
  input scan_en;
  output out_valid;
  wire clk_root;
  wire clk_near;
  wire clk_far;
  wire reset_pin;
  wire valid_pin;
  wire request_pin;
  wire enable_pin;
  wire captured;
  wire stage;
  wire mixed;
  wire result;
  wire bypass_select;
  wire reset_late;
  wire launch_reset;

  sg13g2_buf_4 clock_root (.A(clk), .X(clk_root));
  sg13g2_buf_4 clock_near (.A(clk_root), .X(clk_near));
  sg13g2_buf_1 clock_far (.A(clk_root), .X(clk_far));
  sg13g2_buf_4 reset_buffer (.A(rst_n), .X(reset_pin));
  sg13g2_buf_4 valid_buffer (.A(in_valid), .X(valid_pin));
  sg13g2_buf_4 request_buffer (.A(reg_req), .X(request_pin));
  sg13g2_buf_4 enable_buffer (.A(scan_en), .X(enable_pin));
  sg13g2_and2_1 qualify (.A(valid_pin), .B(request_pin), .X(captured));
  sg13g2_dfrbpq_1 capture (.CLK(clk_near), .D(captured), .RESET_B(reset_pin), .Q(stage));
  sg13g2_xor2_1 mix (.A(stage), .B(enable_pin), .X(mixed));
  sg13g2_tielo bypass_tie (.L_LO(bypass_select));
  sg13g2_buf_1 bypass_buffer (.A(rst_n), .X(reset_late));
  sg13g2_mux2_1 bypass (.A0(reset_pin), .A1(reset_late), .S(bypass_select), .X(launch_reset));
  sg13g2_dfrbpq_1 launch (.CLK(clk_far), .D(mixed), .RESET_B(launch_reset), .Q(result));
  sg13g2_buf_4 output_buffer (.A(result), .X(out_valid));
endmodule
