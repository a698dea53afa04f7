# SKEW SCHEDULE
# Each group: the clock it is measured in, a query for its clock pins, its target offset in ns from the mean clock
# arrival at that clock's registers (negative is early), and the reason. The clock tree step realizes every group
# with a nonzero target, and the clock report holds every group to its target within 0.15 ns at every corner.

set skew_schedule {
  sram_clocks {
    clock clk_core
    target -0.12
    query {get_pins {*.u_sram.u_macro/clk0 *.u_sram.u_macro/clk1}}
    reason {Read data leave the macros after the falling edge and have half a period, 5.556 ns, to reach the capture
      registers, while the address, mask and write data into the same macros have the whole period. An early macro
      clock moves time from the writes to the reads. Release 1.1's routed layout, timed at 11.111 ns with its pins at
      this target (-0.153 ns at ss), keeps 2.621 ns of setup on the reads and 3.162 ns on the writes at ss, so neither
      needs more offset. Balancing the two would put the pins near -0.42 ns at ss, which no single target holds within
      0.15 ns at every corner, because the offset is built from cells and scales about four times from ff to ss
      (-0.153, -0.065 and -0.039 ns at ss, tt and ff for this target). The released -0.12 ns is kept, and the ECO
      stage swaps the pad of any pin left less than 0.05 ns inside its band on the extracted layout. A late macro
      clock would add hold exposure at the fast corner on both ports, and clk_core's latest sink is already near its
      3.0 ns insertion limit, so no group is late. An early pin in turn shortens the read captures' hold by its offset: each
      capture register takes dout1 at the rising edge that is also the macro's next selected read, so the macro's output
      hold after that edge must cover the offset, the capture's clock skew and its hold time. The SRAM view that every
      timing step reads carries that hold, so the captures' hold is timed at ss and ff with the offset as built. Each pin has a clock gate of its own, which passes only the cycles that select its port; the tree step hangs the
      gate at least a gate delay higher than a pad alone would hang, with the pad behind the gate, and measures both at
      every corner, so the target holds with the gate's wider spread from ff to ss.}
  }

  correction_loop {
    clock clk_core
    target 0.0
    query {get_pins -of_objects [get_cells u_corr_nco.*] -filter "is_register_clock"}
    reason {The correction phase accumulator closes its add in one cycle, so launch and capture share one edge and
      no offset can help it.}
  }
  tracker_loop {
    clock clk_core
    target 0.0
    query {get_pins -of_objects [get_cells u_tracker.*] -filter "is_register_clock"}
    reason {The tracker state updates from itself every pulse and cannot borrow skew.}
  }
  burst_loop {
    clock clk_core
    target 0.0
    query {get_pins -of_objects [get_cells u_burst.*] -filter "is_register_clock"}
    reason {The burst integrators and the phase loop feed back on themselves each cycle and cannot borrow skew.}
  }
  core_ports {
    clock clk_core
    target 0.0
    query {get_pins -of_objects [concat [get_fanin -to [get_ports {mo_data* mo_gate* mo_valid}] -startpoints_only -only_cells -flat] \
      [get_fanout -from [get_ports mo_ready] -endpoints_only -only_cells -flat]] -filter "is_register_clock"}
    reason {The moment output budgets count from the mean clock arrival, so their registers stay at it.}
  }
  fabric_ports {
    clock clk_fab
    target 0.0
    query {get_pins -of_objects [concat [get_fanin -to [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}] -startpoints_only -only_cells -flat] \
      [get_fanout -from [get_ports {ahb_h*}] -endpoints_only -only_cells -flat]] -filter "is_register_clock"}
    reason {The AHB budgets count from the mean clock arrival, so their registers stay at it.}
  }
  receive_ports {
    clock clk_rx
    target 0.0
    query {get_pins -of_objects [get_fanout -from [get_ports rx_*] -endpoints_only -only_cells -flat] -filter "is_register_clock"}
    reason {The receive inputs are timed against the clk_rx pin, so their registers take no offset beyond the tree's own.}
  }
}
