# PATH GROUPS
# Each group: the modes it applies to, one or more path filters (each a command that returns the arguments of
# find_timing_paths), and whether its hold check is cut by the constraints. A group keeps the worst path over
# its filters. Groups may overlap, and the design group takes every path.
set path_groups {
  sram_read {
    modes {func shift}
    filters {{list -through [get_pins *.u_sram.u_macro/dout*]}}
  }
  sram_write {
    modes {func shift}
    filters {{list -to [get_pins {*.u_sram.u_macro/addr* *.u_sram.u_macro/wmask* *.u_sram.u_macro/din*
                                  *.u_sram.u_macro/csb* *.u_sram.u_macro/web*}]}}
  }
  correction_loop {
    modes {func shift}
    filters {{list -from [registers u_corr_nco] -to [registers u_corr_nco]}}
  }
  tracker {
    modes {func shift}
    filters {{list -to [registers u_tracker]}}
  }
  burst {
    modes {func shift}
    filters {{list -to [registers u_burst]}}
  }
  lanes {
    modes {func shift}
    filters {{list -to [registers u_lane_*]}}
  }
  moment_output {
    modes {func shift}
    filters {{list -to [get_ports {mo_data* mo_gate* mo_valid}]} {list -from [get_ports mo_ready]}}
  }
  ahb {
    modes {func shift}
    filters {{list -to [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]}
             {list -from [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]}}
  }
  receive {
    modes {func shift}
    filters {{list -from [get_ports rx_*]}}
  }
  crossings {
    modes {func}
    hold cut
    filters {{list -from [get_clocks clk_rx] -to [get_clocks {clk_core clk_fab}]}
             {list -from [get_clocks clk_core] -to [get_clocks {clk_rx clk_fab}]}
             {list -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_rx}]}}
  }
  resets {
    modes {func shift}
    hold cut
    filters {{list -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]}}
  }
  scan_ports {
    modes {shift}
    filters {{list -from [get_ports scan_in*]} {list -to [get_ports scan_out*]}}
  }
  design {
    modes {func shift}
    filters {list}
  }
}
