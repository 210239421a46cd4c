#!/usr/bin/env python3
"""Workload traced at several core clock periods."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = ("henc_tb.sv", "henc_tb_pkg.sv")

DRAW_WRAPPERS = """
  // Random draws since time 0, counted
  longint unsigned trace_draws = 0;
  realtime trace_clk_rise = 0.0;

  function automatic int unsigned traced_draw();
    trace_draws++;
    return $urandom;
  endfunction

  function automatic int unsigned traced_range(input int unsigned maximum);
    trace_draws++;
    return $urandom_range(maximum);
  endfunction

  always @(posedge clk) begin
    trace_clk_rise = $realtime;
  end
"""

PORT_TRACE = """
    // Ports at each edge after rst_n rose
    if (rst_n && monitor_on) begin
      $display("TRACE %0d %b %b %s %b %s %b", clk_after_core, lit_ready, lit_valid && lit_ready,
               lit_valid && lit_ready ? $sformatf("%05h", {lit_end_next, lit_page, lit_end, lit_half, lit_data}) : "-",
               out_valid, out_valid ? $sformatf("%09h", {out_last, out_data}) : "-", out_ready);
    end
"""

RELEASE_TRACE = """
    $display("TRACE-RELEASE %0.3f ns, %0.3f ns after a clk rise, cycle %0d", $realtime,
             $realtime - trace_clk_rise, cycle);
"""

BLOCK_TRACE = """
    begin
      int unsigned sum;
      sum = 0;
      for (int i = 0; i < literals; i++) begin
        sum = sum * 31 + block_buffer[i];
      end
      $display("TRACE-BLOCK %0d %0d %08h", kind, literals, sum);
    end
"""

# (anchor, text placed after it); each anchor must be unique
EDITS = (
    ("  import henc_tb_pkg::*;\n", DRAW_WRAPPERS),
    ("    cycle <= cycle + 1;\n", PORT_TRACE),
    ("    #(min_reset_ns);\n    @(negedge hclk);\n    rst_n = 1'b1;\n    hresetn = 1'b1;\n",
     RELEASE_TRACE),
    ("    make_literals(kind, parameter_value, literals);\n", BLOCK_TRACE),
)
WORKLOAD_START = "    measure_block_cycles = 1;\n    push_block(KindSkew, 0, 2048, 1);\n"

TRACE = re.compile(r"^TRACE (\d+) ([01x]) ([01x]) (\S+) ([01x]) (\S+) ([01x])$")
RELEASE = re.compile(r"^TRACE-RELEASE (\S+) ns, (\S+) ns after a clk rise, cycle (\d+)$")
BLOCK_MADE = re.compile(r"^TRACE-BLOCK (\d+) (\d+) ([0-9a-f]{8})$")
DRAWS = re.compile(r"^TRACE-DRAWS (\d+)$")
BLOCK = re.compile(r"^block (\d+): (\d+) literals, .* header after (-?\d+) cycles$")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")


def fail(message):
    sys.exit(f"trace period: {message}")


def insert(text, anchor, addition, before=False):
    count = text.count(anchor)
    if count != 1:
        fail(f"the bench has {count} places for '{anchor.strip()}', expected 1")
    return text.replace(anchor, addition + anchor if before else anchor + addition)


def make_bench(source, folder, start):
    """Copy the bench with the trace, and with START at the workload's first block."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in BENCH_FILES:
        path = source / name
        if not path.is_file():
            fail(f"no {path}")
        text = path.read_text()
        if name == "henc_tb.sv":
            # count every draw but the seed's
            text = text.replace("$urandom_range(", "traced_range(")
            text = re.sub(r"\$urandom(?=[);])", "traced_draw()", text)
            left = re.findall(r"\$urandom.{0,12}", text)
            if left != ["$urandom(seed));"]:
                fail(f"draws left uncounted in the bench: {left}")
            for anchor, addition in EDITS:
                text = insert(text, anchor, addition)
            text = insert(text, WORKLOAD_START, start, before=True)
        (folder / name).write_text(text)


def run_bench(bench, out, period):
    env = dict(os.environ, BENCH_DIR=str(bench), BENCH_OUT=str(out), BENCH_PERIOD=period)
    print(f"trace period: workload at {period} ns from {bench.relative_to(ROOT)}", flush=True)
    done = subprocess.run(["bash", "scripts/run_bench.sh", "workload"], cwd=ROOT, env=env,
                          capture_output=True, text=True)
    sys.stdout.write("".join(f"  {line}\n" for line in done.stdout.splitlines()))
    if done.returncode != 0:
        fail(f"the bench failed at {period} ns (exit {done.returncode}), see {out}/logs")
    return read_log(out / "logs" / "workload.log")


def read_log(path):
    if not path.is_file():
        fail(f"no log {path}")
    run = {"trace": {}, "blocks": [], "made": [], "figures": {}, "release": None, "draws": None}
    for line in path.read_text().splitlines():
        if line.startswith("TRACE "):
            match = TRACE.match(line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            run["trace"][int(match.group(1))] = match.groups()[1:]
        elif line.startswith("TRACE-RELEASE"):
            match = RELEASE.match(line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            run["release"] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
        elif line.startswith("TRACE-BLOCK"):
            match = BLOCK_MADE.match(line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            run["made"].append(match.group(3))
        elif line.startswith("TRACE-DRAWS"):
            match = DRAWS.match(line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            run["draws"] = int(match.group(1))
        elif line.startswith("block "):
            match = BLOCK.match(line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            run["blocks"].append((int(match.group(1)), int(match.group(3))))
        elif line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            run["figures"][match.group(1)] = int(match.group(2))
    for key in ("release", "draws"):
        if run[key] is None:
            fail(f"no {key} line in {path}")
    for key in ("trace", "blocks", "made"):
        if not run[key]:
            fail(f"no {key} lines in {path}")
    for figure in ("header_latency", "cycles"):
        if figure not in run["figures"]:
            fail(f"no {figure} figure in {path}")
    return run


def first_difference(first, second, fields):
    """First cycle after rst_n rose, among those both runs traced, at which FIELDS differ."""
    common = sorted(set(first) & set(second))
    if common != list(range(1, len(common) + 1)):
        fail("a trace misses a cycle")
    for cycle in common:
        if [first[cycle][i] for i in fields] != [second[cycle][i] for i in fields]:
            return cycle
    return None


def position(trace, cycle):
    """Beats taken and blocks sent before CYCLE."""
    beats = sum(trace[c][1] == "1" for c in trace if c < cycle)
    blocks = sum(trace[c][3] == "1" and trace[c][5] == "1" and trace[c][4].startswith("1")
                 for c in trace if c < cycle)
    return beats, blocks


def lit_ready_cycle(run):
    for cycle in sorted(run["trace"]):
        if run["trace"][cycle][0] == "1":
            return cycle
    fail("lit_ready never rose in a trace")


def report(name, runs, periods):
    reference = runs[periods[0]]
    print(f"\ntrace period: {name}")
    print(f"  {'period':>8} {'release ns':>11} {'after clk':>9} {'lit_ready':>9} {'draws':>6} "
          f"{'first block':>11} {'header':>6} {'at block':>8} {'cycles':>6}")
    for period in periods:
        run = runs[period]
        latencies = dict(run["blocks"])
        largest = max(latencies.values())
        worst = [block for block, latency in run["blocks"] if latency == largest]
        if largest != run["figures"]["header_latency"]:
            fail(f"{name} at {period} ns: the block lines give {largest}, "
                 f"the figure {run['figures']['header_latency']}")
        print(f"  {period:>8} {run['release'][0]:>11.3f} {run['release'][1]:>9.3f} "
              f"{lit_ready_cycle(run):>9} {run['draws']:>6} {run['made'][0]:>11} {largest:>6} "
              f"{','.join(map(str, worst)):>8} {run['figures']['cycles']:>6}")
    for period in periods[1:]:
        run = runs[period]
        same_blocks = sum(a == b for a, b in zip(reference["made"], run["made"]))
        moved = sum(a != b for a, b in zip(reference["blocks"], run["blocks"]))
        print(f"  {period} against {periods[0]} ns: {same_blocks} of {len(run['made'])} blocks with "
              f"the same literals, {moved} of {len(run['blocks'])} header latencies differ")
        common = min(len(reference["trace"]), len(run["trace"]))
        print(f"    traced for {len(reference['trace'])} and {len(run['trace'])} cycles "
              f"after rst_n rose, compared over {common}")
        for label, fields in (("handshakes", (0, 1, 3, 5)), ("ports", range(6))):
            cycle = first_difference(reference["trace"], run["trace"], fields)
            if cycle is None:
                print(f"    {label}: the same at every cycle compared")
                continue
            beats, blocks = position(reference["trace"], cycle)
            print(f"    {label}: first differ at cycle {cycle} after rst_n rose, after {beats} beats "
                  f"and {blocks} blocks: {' '.join(reference['trace'][cycle])} against "
                  f"{' '.join(run['trace'][cycle])}")


def parse_period(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a period in ns: {text}")
    if not 5.0 <= value <= 50.0:
        raise argparse.ArgumentTypeError(f"period {text} ns outside 5 to 50 ns")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("periods", nargs="+", type=parse_period, help="core clock periods in ns")
    parser.add_argument("--out", default="build/trace_period", help="folder for the copies and runs")
    parser.add_argument("--bench", default="tb", help="bench folder to copy")
    parser.add_argument("--replay", type=parse_period,
                        help="also run the draws of the workload at this period at every period")
    args = parser.parse_args()
    if len(set(args.periods)) != len(args.periods) or len(args.periods) < 2:
        fail("give at least two different periods")
    if args.replay and args.replay not in args.periods:
        fail(f"the replayed period {args.replay} ns is not among the periods")
    out = ROOT / args.out
    source = ROOT / args.bench

    # Bench as it is, and reseeded before the workload makes its blocks
    draws = '    $display("TRACE-DRAWS %0d", trace_draws);\n'
    variants = {
        "stimulus": draws,
        "reseeded": '    void\'($urandom(seed));\n' + draws,
    }
    results = {}
    for name, start in variants.items():
        make_bench(source, out / name / "tb", start)
        results[name] = {p: run_bench(out / name / "tb", out / name / p, p) for p in args.periods}

    # Draws of one period's workload replayed at every period
    if args.replay:
        count = results["stimulus"][args.replay]["draws"]
        name = f"replay_{args.replay}"
        make_bench(source, out / name / "tb",
                   f"    void'($urandom(seed));\n    repeat ({count}) void'($urandom);\n" + draws)
        results[name] = {p: run_bench(out / name / "tb", out / name / p, p) for p in args.periods}
        if results[name][args.replay]["blocks"] != results["stimulus"][args.replay]["blocks"]:
            fail(f"the replay at {args.replay} ns does not give the bench's own blocks, "
                 "so the draws were not all counted")

    for name, runs in results.items():
        report(name, runs, args.periods)


if __name__ == "__main__":
    main()
