# Scan shift simulation through every chain

import re

from gate_sim import start_check

WINDOW = 64

BENCH = """`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  int length [CHAINS];
  bit polarity [CHAINS];
  bit history [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int source;

  // Both clocks shift at 200 MHz; the functional inputs stay idle
  pumori_sde dut (
    .clk(clk), .rst_n(1'b1), .apb_pclk(clk), .apb_presetn(1'b1),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .s_left_tdata(64'd0), .s_left_tvalid(1'b0), .s_left_tready(), .s_left_tlast(1'b0), .s_left_tuser(1'b0),
    .s_right_tdata(64'd0), .s_right_tvalid(1'b0), .s_right_tready(), .s_right_tlast(1'b0), .s_right_tuser(1'b0),
    .m_disp_tdata(), .m_disp_tvalid(), .m_disp_tready(1'b1), .m_disp_tlast(), .m_disp_tuser(),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(1'b1), .test_mode(1'b1)
  );

  initial begin
{setup}
    for (int i = 0; i < CHAINS; i++)
      state[i] = 32'h9e3779b9 ^ (i * 32'h01000193);

    // Shift a pseudo-random window into each chain, then zeros, and compare at the far end.
    // The quiet tail keeps the functional logic still, which makes the run several times faster.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = {{state[i][30:0], state[i][31] ^ state[i][21] ^ state[i][1] ^ state[i][0]}};
        history[i][cycle] = cycle < {window} ? state[i][0] : 1'b0;
        scan_in[i] = history[i][cycle];
      end
      #2.5 clk = 1'b1;
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        source = cycle - length[i] + 1;
        if (source >= 0) begin
          checked[i]++;
          if (scan_out[i] !== (history[i][source] ^ polarity[i])) begin
            if (errors[i] < 3)
              $display("CHAIN %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i],
                       history[i][source] ^ polarity[i]);
            errors[i]++;
          end
        end
      end
      if (cycle % 200 == 0) begin
        $display("PROGRESS cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
      #1.5 clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++)
      $display("RESULT chain %0d length %0d checked %0d errors %0d", i, length[i], checked[i], errors[i]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""

check, arguments = start_check("scan_shift", 1800)

# Trace the chains in the database
netlist = check.netlist(arguments.db)
table = check.work / "chains.txt"
trace = check.openroad("scan_chains.tcl", check.work / "scan_chains.log", DB=arguments.db, CHAINS=str(table))
print(trace, end="")
summary = re.search(r"^scan_chains: \d+ scan flops chained, (\d+) outside every chain, (\d+) violations$",
                    trace, re.MULTILINE)
if not summary:
    check.fail("the chain trace gave no summary")
chains = []
for line in table.read_text().splitlines():
    fields = line.split(" ", 3)
    if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
        check.fail(f"cannot read chain line '{line}'")
    chains.append((int(fields[1]), int(fields[2]), fields[3]))
if len(chains) != 16 or min(length for length, _, _ in chains) < 1:
    check.fail(f"expected 16 chains of at least one flop in {table}")

# Write the bench for the traced lengths and polarities
setup = "\n".join(f"    length[{i}] = {length}; polarity[{i}] = {polarity};"
                  for i, (length, polarity, _) in enumerate(chains))
cycles = max(length for length, _, _ in chains) + WINDOW
bench = check.work / "scan_shift_tb.sv"
bench.write_text(BENCH.format(chains=len(chains), cycles=cycles, window=WINDOW, setup=setup))
check.say(f"shifting {cycles} cycles through {len(chains)} chains")

# Simulate and judge each chain
output = check.simulate(bench, netlist, "scan_shift_tb", arguments.timeout)
for line in output.splitlines():
    if line.startswith("CHAIN"):
        check.say(line)
if "SCAN DONE" not in output:
    check.fail("the simulation stopped before its end")
results = {}
for line in output.splitlines():
    if line.startswith("RESULT"):
        match = re.fullmatch(r"RESULT chain (\d+) length \d+ checked (\d+) errors (\d+)", line)
        if not match:
            check.fail(f"cannot read '{line}'")
        chain, compared, errors = map(int, match.groups())
        results[chain] = (compared, errors)
broken = 0
for chain, (length, polarity, status) in enumerate(chains):
    if chain not in results:
        check.fail(f"no result for chain {chain}")
    compared, errors = results[chain]
    verdict = "ok" if status == "ok" and not errors and compared >= WINDOW else "BROKEN"
    broken += verdict != "ok"
    check.say(f"chain {chain:2d}: {length} flops, {'inverting' if polarity else 'not inverting'}, "
              f"{compared} bits compared, {errors} wrong, trace {status}: {verdict}")
if broken:
    check.fail(f"{broken} of {len(chains)} chains do not shift")
if int(summary.group(2)):
    check.fail(f"the chain trace found {summary.group(2)} violations, {summary.group(1)} scan flops outside every chain")
check.say("PASS every chain shifts its pattern to scan_out after its length")
