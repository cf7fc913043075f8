# u_pipe2's g_bank[0] macro clock arrives after the registers' mean.
# expect: u_pipe2/g_bank\[0\]
/^macro clk_core u_pipe2\/g_bank\[0\]\./s/ [0-9.]*$/ 900.0/
