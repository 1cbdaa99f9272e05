set "::so::activity(core_clk)" {1.8e+09 0.5}
set "::so::activity(u_regs.count\[0\]\$_DFF_P_.CLK)" {1.8e+09 0.5}
set "::so::activity(u_regs.count\[0\]\$_DFF_P_.QN)" {9e+08 0.5}
