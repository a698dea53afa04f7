`timescale 1ns / 1ps

module macro_clock_monitor #(
  parameter string NAME = "sram"
) (
  input logic clk,
  input logic rst_n,
  input logic csb0,
  input logic csb1,
  input logic clk0,
  input logic clk1
);

  localparam int WRITE = 0;
  localparam int READ = 1;

  // COUNTS
  // Each cycle is judged at the falling edge of the ungated clock: the select seen at the previous falling edge is the
  // one that the rising edge between them presented to the macro, since both selects come from registers of that clock.
  bit      counting = 1'b0;
  longint  cycles = 0;
  longint  selected [2] = '{0, 0};
  longint  edges [2] = '{0, 0};
  longint  unselected_edges [2] = '{0, 0};
  longint  missed_edges [2] = '{0, 0};
  longint  unknown_cycles [2] = '{0, 0};
  int      edges_in_cycle [2] = '{0, 0};
  bit      select_q [2] = '{1'b0, 1'b0};
  int      reported = 0;

  always @(posedge clk0)
    edges_in_cycle[WRITE]++;

  always @(posedge clk1)
    edges_in_cycle[READ]++;

  // START
  // Counting starts at the first falling edge after the first reset has ended.
  initial begin
    @(negedge rst_n);
    @(posedge rst_n);
    @(negedge clk);
    select_q[WRITE] = csb0 === 1'b0;
    select_q[READ] = csb1 === 1'b0;
    edges_in_cycle = '{0, 0};
    counting <= 1'b1;
  end

  // CYCLES
  function automatic string port_name(input int port);
    return (port == WRITE) ? "write" : "read";
  endfunction

  task automatic judge(input int port, input logic select_bar, input logic pin);
    if (edges_in_cycle[port] > int'(select_q[port])) begin
      unselected_edges[port] += edges_in_cycle[port] - int'(select_q[port]);
      if (reported < 10)
        $display("macro_clock_edges: %s %s port: %0d edges without its select before %0.3f ns", NAME,
                 port_name(port), edges_in_cycle[port] - int'(select_q[port]), $realtime);
      reported++;
    end
    if (edges_in_cycle[port] < int'(select_q[port])) begin
      missed_edges[port]++;
      if (reported < 10)
        $display("macro_clock_edges: %s %s port: selected cycle without an edge before %0.3f ns", NAME,
                 port_name(port), $realtime);
      reported++;
    end
    if ($isunknown(select_bar) || $isunknown(pin)) begin
      unknown_cycles[port]++;
      if (reported < 10)
        $display("macro_clock_edges: %s %s port: select %b and clock pin %b at %0.3f ns", NAME, port_name(port),
                 select_bar, pin, $realtime);
      reported++;
    end
    edges[port] += edges_in_cycle[port];
    selected[port] += select_q[port];
    edges_in_cycle[port] = 0;
    select_q[port] = select_bar === 1'b0;
  endtask

  always @(negedge clk) begin
    if (counting) begin
      cycles++;
      judge(WRITE, csb0, clk0);
      judge(READ, csb1, clk1);
    end
  end

  // REPORT
  // Returns the number of faults. Without the gates each port's pin would take every cycle's edge.
  function automatic int report();
    int faults;
    real share;
    faults = 0;
    for (int port = 0; port < 2; port++) begin
      share = (cycles > 0) ? 100.0 * real'(edges[port]) / real'(cycles) : 0.0;
      $write("macro_clock_edges: %s %s port: %0d edges without the gate, %0d with it (%0.1f%%), %0d selected cycles, ",
             NAME, port_name(port), cycles, edges[port], share, selected[port]);
      $display("%0d edges without a select, %0d selected cycles without an edge, %0d unknown", unselected_edges[port],
               missed_edges[port], unknown_cycles[port]);
      faults += unselected_edges[port] + missed_edges[port] + unknown_cycles[port];
      if (selected[port] == 0) begin
        $display("macro_clock_edges: %s %s port was never selected, so nothing was checked", NAME, port_name(port));
        faults++;
      end
    end
    if (!counting) begin
      $display("macro_clock_edges: %s saw no reset end, so no cycle was counted", NAME);
      faults++;
    end
    return faults;
  endfunction

endmodule
