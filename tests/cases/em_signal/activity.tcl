set "::so::activity(clk)" {2.66667e+08 0.5}
set "::so::activity(hclk)" {2e+08 0.5}
set "::so::activity(tck)" {4e+07 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(hwrite)" {5e+07 0.45}
set "::so::activity(pass_in)" {6.7e+07 0.5}
set "::so::activity(spare)" {0 0}
set "::so::activity(clkbuf.X)" {2.66667e+08 0.5}
set "::so::activity(clkbuf.A)" {2.66667e+08 0.5}
set "::so::activity(u_pass_pipe.stage_one.Q)" {6.7e+07 0.5}
set "::so::activity(u_pass_pipe.stage_two.Q)" {6.7e+07 0.5}
set "::so::activity(hreg.Q)" {1e+07 0.3}
set "::so::activity(treg.Q)" {1e+07 0.3}
foreach name [array names ::so::activity] {
    puts "$name $::so::activity($name)"
}
