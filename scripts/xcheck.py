# Control outputs known after reset

import re

from gate_sim import start_check

CHECK_CYCLES = 200

BENCH = """`timescale 1ns/10ps
module xcheck_tb;
  localparam int OUTPUTS = {count};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire [OUTPUTS-1:0] control;
  int first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{{{names}}};

  // Core clock at 940 ps, APB clock at 10 ns
  always #0.47 clk = ~clk;
  always #5 pclk = ~pclk;

  // Every functional input idles, test pins off
  pumori_sde dut (
    .clk(clk), .rst_n(rst_n), .apb_pclk(pclk), .apb_presetn(presetn),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .s_left_tdata(64'd0), .s_left_tvalid(1'b0), .s_left_tlast(1'b0), .s_left_tuser(1'b0),
    .s_right_tdata(64'd0), .s_right_tvalid(1'b0), .s_right_tlast(1'b0), .s_right_tuser(1'b0),
    .m_disp_tready(1'b1), .scan_in(16'd0), .scan_en(1'b0), .test_mode(1'b0),
    .apb_prdata(), .m_disp_tdata(), .scan_out(),
    {outputs}
  );

  initial begin
    for (int i = 0; i < OUTPUTS; i++)
      first_unknown[i] = -1;

    // Hold both resets for four APB cycles
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("PROGRESS resets released at %0.1f ns", $realtime);

    // Sample between clock edges
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++)
        if ($isunknown(control[i]) && first_unknown[i] < 0)
          first_unknown[i] = cycle;
      if (cycle % 50 == 0) begin
        $display("PROGRESS cycle %0d of %0d", cycle, {cycles});
        $fflush;
      end
    end

    for (int i = 0; i < OUTPUTS; i++)
      $display("OUTPUT %s %0d %b", names[i], first_unknown[i], control[i]);
    $display("XCHECK DONE");
    $finish;
  end
endmodule
"""

check, arguments = start_check("xcheck", 1200)

# Take every one-bit output of the netlist as a control output
netlist = check.netlist(arguments.db)
outputs = re.findall(r"^ output (\w+);$", netlist.read_text(), re.MULTILINE)
if not outputs:
    check.fail(f"found no one-bit output in {netlist}")
check.say(f"control outputs: {' '.join(outputs)}")

# Simulate the netlist from reset
bench = check.work / "xcheck_tb.sv"
bench.write_text(BENCH.format(count=len(outputs), names=", ".join(f'"{name}"' for name in outputs),
                              outputs=", ".join(f".{name}(control[{i}])" for i, name in enumerate(outputs)),
                              cycles=CHECK_CYCLES))
check.say(f"releasing both resets and sampling {len(outputs)} outputs over {CHECK_CYCLES} clk cycles")
output = check.simulate(bench, netlist, "xcheck_tb", arguments.timeout)
if "XCHECK DONE" not in output:
    check.fail("the simulation stopped before its end")

# Judge each output
results = {}
for line in output.splitlines():
    if line.startswith("OUTPUT"):
        match = re.fullmatch(r"OUTPUT (\w+) (-?\d+) ([01xz])", line)
        if not match:
            check.fail(f"cannot read '{line}'")
        name, first, value = match.groups()
        results[name] = (int(first), value)
unknown = 0
for name in outputs:
    if name not in results:
        check.fail(f"no result for {name}")
    first, value = results[name]
    if first < 0:
        check.say(f"{name:15s} known in every cycle, last {value}")
    else:
        check.say(f"{name:15s} UNKNOWN from cycle {first} after release, last {value}")
        unknown += 1
if unknown:
    check.fail(f"{unknown} of {len(outputs)} control outputs are X or Z after reset")
check.say(f"PASS every control output is known for {CHECK_CYCLES} cycles after reset")
