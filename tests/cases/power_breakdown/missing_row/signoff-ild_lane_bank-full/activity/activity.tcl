set "::so::activity(clk)" {1.7985e+09 0.499881}
set "::so::activity(u_clock_gate.u_icg.ENA)" {1.08627e+06 0.946046}
