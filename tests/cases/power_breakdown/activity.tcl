set "::so::activity(addr\[0\])" {1e+06 0.5}
set "::so::activity(addr\[1\])" {1e+06 0.5}
set "::so::activity(clk_cfg)" {1e+09 0.5}
set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(in_a)" {2e+06 0.25}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(clkbuf_0_clk_core.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.Y)" {2e+09 0.5}
set "::so::activity(clockgate\$_1.CLK)" {2e+09 0.5}
set "::so::activity(clockgate\$_1.ENA)" {1e+07 0.25}
set "::so::activity(clockgate\$_1.GCLK)" {5e+08 0.125}
set "::so::activity(u_alpha.count\[0\]\$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(u_alpha.count\[1\]\$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(g_lane\[0\].u_lane.acc\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(g_lane\[1\].u_lane.acc\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(g_lane\[2\].u_lane.acc\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_beta.u_sram.u_macro.clk)" {2e+08 0.05}
set "::so::activity(scan_lockup_0_1.CLK)" {1e+09 0.5}
set "::so::activity(u_cfg.mode\$_DFF_P_.CLK)" {1e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
