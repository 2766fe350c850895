#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_256x34.v", "sim/fakeregfile_64x64.v"]
PERIOD_NS = 10
PATTERN_EXTRA = 64

# LEVELS
# Clocks with their phase in ns. Chains 2k and 2k+1 of the top pass through slice k on core_clk.
LEVELS = {
    "mcr_slice": {"clocks": {"clk": 0.0}, "resets": ["rst_n"], "chains": 2},
    "mcr": {"clocks": {"core_clk": 0.0, "ring_clk": 2.5}, "resets": ["core_rst_n", "ring_rst_n"],
            "chains": 21, "slice_chains": 16, "slice_clock": "core_clk"},
}

# read_liberty reads no statetable, so it leaves the kit's clock gate out.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if code != 0:
        raise CheckError(f"{command[0]} failed with exit code {code}, see {log_path}")


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


# CHAIN REPORT
# A header line a chain, as the stitch script writes it, then one indented line a flop
def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain report {path} is missing")
    header = re.compile(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)$")
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = header.match(line)
            if match:
                scan_in, scan_out, clock, length = match.groups()
                if scan_in != scan_out:
                    raise CheckError(f"{path}:{number}: scan_in[{scan_in}] ends at scan_out[{scan_out}]")
                chains.append({"index": int(scan_in), "clock": clock, "length": int(length), "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] == 0 or len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} gives {chain['length']} flops and lists "
                             f"{len(chain['flops'])}")
    return chains


# Every scan flop of the database lies on exactly one chain of the report
def compare_flops(chains, flops_path, report_path):
    with open(flops_path) as names:
        in_database = [line.strip() for line in names if line.strip()]
    on_chains = [name for chain in chains for name in chain["flops"]]
    database_set = set(in_database)
    chain_set = set(on_chains)
    problems = []
    if len(chain_set) != len(on_chains):
        problems.append(f"{len(on_chains) - len(chain_set)} flops listed twice")
    missing = sorted(chain_set - database_set)
    if missing:
        problems.append(f"{len(missing)} listed flops not in the database, first {missing[0]}")
    orphans = sorted(database_set - chain_set)
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    if problems:
        raise CheckError(f"{report_path} does not match the database: " + "; ".join(problems))
    return len(in_database)


# NETLIST
def write_netlist(database, folder, timeout):
    if not os.path.isfile(database):
        raise CheckError(f"database {database} is missing")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    flops = os.path.join(folder, "scan_flops.txt")
    for stale in (netlist, flops):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist, SCAN_FLOPS=flops)
    run(["openroad", "-no_init", "-no_splash", "-exit", "flow/checks/scan_netlist.tcl"],
        os.path.join(folder, "netlist.log"), timeout, env=env)
    if not os.path.isfile(netlist) or not os.path.isfile(flops):
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist, flops


def netlist_ports(netlist, module):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^module {re.escape(module)}\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = 1 if high is None else abs(int(high) - int(low)) + 1
                ports.append((name, direction, width))
    if not ports:
        raise CheckError(f"{netlist} has no module {module} with ports")
    return ports


def netlist_masters(netlist):
    masters = set()
    instance = re.compile(r"^ (\w+) +(?:\\\S+|\w+) *\(")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match:
                masters.add(match.group(1))
    return masters


# CELL MODELS
def write_cell_models(folder, masters, timeout):
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(name for name in os.listdir(LIBERTY_DIR)
                           if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_"))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty in {LIBERTY_DIR}")
            libraries.append(os.path.join(LIBERTY_DIR, found[0]))
    cells = os.path.join(folder, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log"), timeout,
        env=dict(os.environ, TMPDIR="/tmp"))
    with open(cells) as text:
        modelled = set(re.findall(r"^module (\w+)\(", text.read(), re.M))

    clock_gates = sorted(name for name in masters if name.startswith("ICG"))
    gates = os.path.join(folder, "clock_gates.v")
    with open(gates, "w") as text:
        for name in clock_gates:
            text.write(CLOCK_GATE_MODEL.format(name=name))

    for model in MACRO_MODELS:
        if not os.path.isfile(model):
            raise CheckError(f"macro model {model} is missing")
    modelled |= set(clock_gates)
    modelled |= {os.path.splitext(os.path.basename(model))[0] for model in MACRO_MODELS}
    unmodelled = sorted(masters - modelled)
    if unmodelled:
        raise CheckError(f"no model for {len(unmodelled)} cells, first {unmodelled[0]}")
    return [cells, gates] + MACRO_MODELS


# LEVELS
# The slice stands alone and inside the top from one netlist, so both levels share one build.
def prepare(levels, databases, reports, folder, timeout):
    prepared = []
    slice_netlist = None
    slice_chains = None
    for level in ["mcr_slice", "mcr"]:
        if level not in levels and not (level == "mcr_slice" and "mcr" in levels):
            continue
        settings = LEVELS[level]
        database = databases[level]
        if not database:
            raise CheckError(f"no database given for {level}")
        report = reports[level] or os.path.join(os.path.dirname(database), "scan_chains.txt")
        own_chains = read_chain_report(report)
        netlist, flops = write_netlist(database, os.path.join(folder, level), timeout)
        scan_flops = compare_flops(own_chains, flops, report)
        print(f"scan shift: {level} from {database}, {scan_flops} scan flops in {len(own_chains)} chains "
              f"of {report}")
        chains = []
        if level == "mcr_slice":
            slice_netlist = netlist
            slice_chains = {chain["index"]: chain["length"] for chain in own_chains}
            if sorted(slice_chains) != [0, 1]:
                raise CheckError(f"{report} does not list chains 0 and 1")
        else:
            for index in range(settings["slice_chains"]):
                chains.append({"index": index, "clock": settings["slice_clock"], "length": slice_chains[index % 2],
                               "where": f"slice {index // 2} chain {index % 2}"})
        for chain in own_chains:
            if chain["clock"] not in settings["clocks"]:
                raise CheckError(f"{report}: chain {chain['index']} is on {chain['clock']}, not a clock of {level}")
            chains.append({"index": chain["index"], "clock": chain["clock"], "length": chain["length"],
                           "where": f"{level} on {chain['clock']}"})
        indexes = sorted(chain["index"] for chain in chains)
        if indexes != list(range(settings["chains"])):
            raise CheckError(f"{level} needs chains 0 to {settings['chains'] - 1}, the reports give {indexes}")
        ports = netlist_ports(netlist, level)
        scan_width = [width for name, _, width in ports if name == "scan_in"]
        if scan_width != [settings["chains"]]:
            raise CheckError(f"{level} has scan_in of width {scan_width}, expected {settings['chains']}")
        for port in list(settings["clocks"]) + settings["resets"] + ["scan_en", "scan_in", "scan_out"]:
            if port not in [name for name, _, _ in ports]:
                raise CheckError(f"{level} has no port {port}")
        if level in levels:
            prepared.append({"level": level, "netlist": netlist, "ports": ports, "chains": chains})
    sources = [slice_netlist] + [level["netlist"] for level in prepared if level["level"] == "mcr"]
    return prepared, sources


# TESTBENCH
# Each level's ports are prefixed with its name. Every chain gets its own call, so the table of
# chains is plain code.
def write_testbench(path, prepared, total_cycles):
    chains = [dict(chain, level=level["level"]) for level in prepared for chain in level["chains"]]
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # PORTS
    for level in prepared:
        name = level["level"]
        connections = []
        for port, direction, width in level["ports"]:
            vector = "" if width == 1 else f"[{width - 1}:0] "
            if direction == "input":
                lines.append(f"  logic {vector}{name}_{port} = '0;")
            else:
                lines.append(f"  wire {vector}{name}_{port};")
            connections.append(f"    .{port}({name}_{port})")
        lines += ["", f"  {name} {name}_dut (", ",\n".join(connections), "  );", ""]

    lines += [f"  localparam int TOTAL_CYCLES = {total_cycles};",
              f"  int checked [{count}];",
              f"  int mismatches [{count}];",
              f"  int first_mismatch [{count}];",
              ""]

    lines += """  // Walking one, walking zero, then pseudo-random bits
  function automatic bit pattern(int chain, int position);
    int unsigned mixed;
    if (position < 32) begin
      return position == 8;
    end
    if (position < 64) begin
      return position != 40;
    end
    mixed = (chain + 1) * 32'h9e3779b9 ^ position * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7feb352d;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846ca68b;
    mixed = mixed ^ (mixed >> 16);
    return mixed[0];
  endfunction

  // At the falling edge scan_out holds the bit shifted in length cycles before, inverted once
  // per flop.
  function automatic void check(int chain, int length, int cycle, logic observed);
    bit expected;
    if (cycle >= length) begin
      expected = pattern(chain, cycle - length) ^ length[0];
      checked[chain]++;
      if (observed !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
    end
  endfunction
""".splitlines()

    # CLOCKS
    clocks = {}
    resets = []
    for level in prepared:
        settings = LEVELS[level["level"]]
        for clock, phase in settings["clocks"].items():
            clocks[f"{level['level']}_{clock}"] = phase
        resets += [f"{level['level']}_{reset}" for reset in settings["resets"]]
    for clock, phase in clocks.items():
        lines += ["", "  initial begin"]
        if phase:
            lines.append(f"    #{phase};")
        lines += [f"    forever #{PERIOD_NS / 2} {clock} = ~{clock};", "  end"]

    # SHIFT
    # The shift mode holds neither reset, so the resets are asserted for the first half of the
    # shift and released for the second. One process a clock, without fork, which Verilator's
    # split output could not compile here.
    lines += ["", "  int clocks_done = 0;", "", "  initial begin"]
    lines += [f"    {level['level']}_scan_en = 1'b1;" for level in prepared]
    lines += [f"    {reset} = 1'b0;" for reset in resets]
    lines += [f"    #({total_cycles // 2} * {PERIOD_NS});"]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += ["  end"]
    shifting = 0
    for clock in clocks:
        members = [(position, chain) for position, chain in enumerate(chains)
                   if f"{chain['level']}_{chain['clock']}" == clock]
        if not members:
            continue
        shifting += 1
        lines += ["", "  initial begin",
                  "    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin",
                  f"      @(negedge {clock});"]
        for position, chain in members:
            bit = f"[{chain['index']}]"
            lines += [f"      check({position}, {chain['length']}, cycle, {chain['level']}_scan_out{bit});",
                      f"      {chain['level']}_scan_in{bit} = pattern({position}, cycle);"]
        lines += ["    end", "    clocks_done++;", "  end"]
    lines += ["", "  initial begin", f"    wait (clocks_done == {shifting});"]
    for position, chain in enumerate(chains):
        lines += [f'    $display("SCAN_RESULT {chain["level"]} {chain["index"]} %0d %0d %0d", '
                  f"checked[{position}], mismatches[{position}], first_mismatch[{position}]);"]
    lines += ['    $display("SCAN_DONE");',
              "    $finish;",
              "  end",
              "",
              "  initial begin",
              f"    #({total_cycles + 100} * {PERIOD_NS});",
              '    $display("SCAN_TIMEOUT");',
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return chains


# SIMULATION
def simulate(folder, sources, simulator, threads, timeout):
    testbench = os.path.join(folder, "scan_shift_tb.sv")
    if simulator == "verilator":
        need_tool("verilator")
        need_tool("make")
        objects = os.path.join(folder, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        # The slice is built once as a block of its own, since the nine flat instances took four
        # minutes to convert. Verilator's own build runs the block's conversion twice at once and
        # the two collide, so the conversion runs first and make builds afterwards. C++ at -O0
        # builds in a third of the time and the run still takes seconds.
        configuration = os.path.join(folder, "scan_shift.vlt")
        with open(configuration, "w") as text:
            text.write('`verilator_config\nhier_block -module "mcr_slice"\n')
        command = ["verilator", "--cc", "--exe", "--main", "--hierarchical", "--timing",
                   "--top-module", "scan_shift_tb", "-j", str(threads),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "-O1", "-CFLAGS", "-O0",
                   "--output-split", "3000", "--Mdir", objects, "-o", "scan_shift", configuration]
        run(command + sources + [testbench], os.path.join(folder, "convert.log"), timeout)
        run(["make", "-C", objects, "-f", "Vscan_shift_tb_hier.mk", "-j", str(threads), "hier_build"],
            os.path.join(folder, "build.log"), timeout)
        run_command = [os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+11"]
    else:
        need_tool("iverilog")
        image = os.path.join(folder, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources + [testbench],
            os.path.join(folder, "build.log"), timeout)
        run_command = ["vvp", "-n", image]
    log = os.path.join(folder, "sim.log")
    run(run_command, log, timeout)
    results = {}
    done = False
    with open(log) as text:
        for line in text:
            if line.startswith("SCAN_RESULT"):
                fields = line.split()
                if len(fields) != 6:
                    raise CheckError(f"unparsed line '{line.strip()}' in {log}")
                index, checked, mismatches, first = (int(field) for field in fields[2:6])
                results[(fields[1], index)] = (checked, mismatches, first)
            elif line.startswith("SCAN_DONE"):
                done = True
            elif line.startswith("SCAN_TIMEOUT"):
                raise CheckError(f"the testbench stopped at its time-out, see {log}")
    if not done:
        raise CheckError(f"the simulation did not finish, see {log}")
    return results


def report(chains, results, total_cycles):
    passed = {}
    failed = {}
    for chain in chains:
        level = chain["level"]
        index = chain["index"]
        passed.setdefault(level, 0)
        failed.setdefault(level, 0)
        name = f"{level} chain {index} (scan_in[{index}] to scan_out[{index}])"
        if (level, index) not in results:
            print(f"FAIL {name}: no result from the simulation")
            failed[level] += 1
            continue
        checked, wrong, first = results[(level, index)]
        inversion = "inverted" if chain["length"] % 2 else "not inverted"
        if checked and not wrong:
            print(f"PASS {name}: {chain['length']} flops, {chain['where']}, {inversion}, "
                  f"{checked} bits shifted through")
            passed[level] += 1
            continue
        detail = "nothing checked"
        if wrong:
            resets = "asserted" if first < total_cycles // 2 else "released"
            detail = f"first at shift cycle {first} with the resets {resets}"
        print(f"FAIL {name}: {chain['length']} flops, {chain['where']}, {wrong} of {checked} bits wrong, {detail}")
        failed[level] += 1
    for level in passed:
        print(f"scan shift {level}: {passed[level]} chains passed, {failed[level]} failed")
    return sum(passed.values()), sum(failed.values())


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--slice-db", help="routed or placed database of mcr_slice")
    parser.add_argument("--top-db", help="routed or placed database of mcr")
    parser.add_argument("--levels", default="mcr_slice,mcr")
    parser.add_argument("--slice-chains", help="chain report of the slice, by default beside its database")
    parser.add_argument("--top-chains", help="chain report of the top, by default beside its database")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    arguments = parser.parse_args()

    started = time.time()
    passed = 0
    failed = 0
    problem = None
    try:
        levels = [level for level in arguments.levels.split(",") if level]
        if not levels or any(level not in LEVELS for level in levels):
            raise CheckError(f"levels must be among {', '.join(LEVELS)}")
        for tool in ("openroad", "yosys"):
            need_tool(tool)
        os.makedirs(arguments.work, exist_ok=True)
        databases = {"mcr_slice": arguments.slice_db, "mcr": arguments.top_db}
        reports = {"mcr_slice": arguments.slice_chains, "mcr": arguments.top_chains}
        prepared, sources = prepare(levels, databases, reports, arguments.work, arguments.timeout)
        masters = set()
        for source in sources:
            masters |= netlist_masters(source)
        masters.discard("mcr_slice")
        models = write_cell_models(arguments.work, masters, arguments.timeout)
        total_cycles = max(2 * chain["length"] + PATTERN_EXTRA for level in prepared for chain in level["chains"])
        chains = write_testbench(os.path.join(arguments.work, "scan_shift_tb.sv"), prepared, total_cycles)
        results = simulate(arguments.work, models + sources, arguments.simulator, arguments.threads,
                           arguments.timeout)
        passed, failed = report(chains, results, total_cycles)
    except CheckError as error:
        problem = str(error)
        print(f"FAIL scan shift could not run: {problem}")
    seconds = time.time() - started
    ending = ", could not run" if problem else ""
    print(f"scan shift: {passed} chains passed, {failed} failed{ending} ({arguments.simulator}, {seconds:.0f} s)")
    return 1 if problem or failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
