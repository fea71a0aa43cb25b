set "::so::activity(clk)" {1.70068e+08 0.5}
set "::so::activity(u_gate_mesh.u_cell.GCLK)" {4.47103e+07 0.131448}
