# u_pipe2's nh_index[3] result register is clocked far behind the top's register mean.
# expect: FAIL: SS: u_pipe2/nh_index[3]
/^register clk_core u_pipe2\/nh_index\[3\]\$/s/ [0-9.]*$/ 900.0/
