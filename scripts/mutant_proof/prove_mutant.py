#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]


def read_rule(path):
    """A rule names its file on a '# file:' line, and the rest is a sed script."""
    target = None
    for line in path.read_text().splitlines():
        found = re.match(r"#\s*file:\s*(\S+)", line)
        if found:
            target = found.group(1)
    if target is None:
        raise SystemExit(f"{path}: no '# file:' line")
    return target


def run(command, log, cwd, seconds=None):
    # The prover runs in a group of its own, so that a timeout stops its solvers too.
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


# Init values go to zero before any optimisation, because opt_dff would otherwise turn a
# flop with a constant input and no init value into that constant from cycle 0.
def yosys_read(sources, top):
    files = " ".join(str(source) for source in sources)
    return (f"read_slang --top {top} --single-unit --ignore-assertions --compat vcs "
            f"-I{REPOSITORY}/rtl/lib {files}\n"
            f"hierarchy -top {top}\nproc\nsetundef -zero -init\nflatten\nmemory -nomap\nmemory_map\n"
            f"setundef -zero -init\nopt_clean\n")


def main():
    parser = argparse.ArgumentParser(
        description="Prove that the mutant which RULE writes into one of the SOURCEs changes "
                    "no output of TOP, from flops at zero.",
        epilog="Exits 0 when proved, 1 when an output changes, 2 when undecided in the time "
               "given and 3 when the proof did not run.")
    parser.add_argument("--reset", metavar="PORT=LEVEL",
                        help="a reset input held at LEVEL for the first two cycles")
    parser.add_argument("--assume", metavar="EXPR", action="append", default=[],
                        help="a condition that the block around TOP keeps in every cycle, "
                             "repeatable. It names in_PORT for an input and gold_PORT for an "
                             "output of the original, and past_in_PORT and past_gold_PORT for "
                             "their values a cycle before (zero in the first cycle)")
    parser.add_argument("--seconds", metavar="N", type=int, default=600,
                        help="time given to the prover (default %(default)s)")
    parser.add_argument("--out", metavar="DIR", type=Path,
                        help="work folder, emptied first (default build/mutant_proof/ "
                             "and the rule's name)")
    parser.add_argument("top", metavar="TOP", help="the module whose outputs are compared")
    parser.add_argument("rule", metavar="RULE", type=Path,
                        help="a sed rule whose '# file:' line names the source it changes")
    parser.add_argument("sources", metavar="SOURCE", nargs="+",
                        help="the RTL files of TOP, from the repository root")
    arguments = parser.parse_args()

    rule = arguments.rule.resolve()
    out = (arguments.out or REPOSITORY / "build" / "mutant_proof" / rule.stem).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # MUTATED SOURCE
    target = read_rule(rule)
    sources = [(REPOSITORY / source).resolve() for source in arguments.sources]
    target_path = (REPOSITORY / target).resolve()
    if target_path not in sources:
        raise SystemExit(f"{target} is not among the sources")
    mutated = out / target_path.name
    with open(mutated, "w") as stream:
        subprocess.run(["sed", "-f", str(rule), str(target_path)], stdout=stream, check=True)
    if mutated.read_bytes() == target_path.read_bytes():
        raise SystemExit(f"{rule.name} changes nothing in {target}")
    subprocess.run(["diff", str(target_path), str(mutated)])
    gate_sources = [mutated if source == target_path else source for source in sources]

    # MITER
    # No -ignore_gold_x here: opt -full folds its x comparisons into don't-cares and the
    # miter then passes mutants that do change an output.
    top = arguments.top
    script = (yosys_read(sources, top) + f"rename {top} gold\ndesign -stash gold\n"
              + yosys_read(gate_sources, top) + f"rename {top} gate\ndesign -stash gate\n"
              + "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
              + "miter -equiv -flatten -make_outputs gold gate miter\n"
              + "hierarchy -top miter\nopt -full\nopt_clean -purge\n"
              + "write_rtlil miter.il\nwrite_json miter.json\n")
    (out / "miter.ys").write_text(script)
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], out / "miter.out", out) != 0:
        raise SystemExit(f"miter failed, see {out}/miter.log")

    # WRAPPER WITH THE RESET
    ports = json.loads((out / "miter.json").read_text())["modules"]["miter"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items()
               if port["direction"] == "output" and name != "trigger"]
    clocks = [name for name, _ in inputs if re.search(r"clk", name)]
    if len(clocks) != 1:
        raise SystemExit(f"expected one clock among {[name for name, _ in inputs]}")
    lines = ["module proof (" + ", ".join(name for name, _ in inputs) + ");"]
    for name, width in inputs:
        lines.append(f"  input logic [{width - 1}:0] {name};")
    lines.append("  logic trigger;")
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append("  miter u_miter (" + ", ".join(f".{name}({name})" for name, _ in inputs + outputs)
                 + ", .trigger(trigger));")
    for name, width in inputs + outputs:
        lines.append(f"  logic [{width - 1}:0] past_{name} = '0;")
        lines.append(f"  always @(posedge {clocks[0]}) past_{name} <= {name};")
    lines.append("  logic [1:0] cycle = 2'd0;")
    lines.append(f"  always @(posedge {clocks[0]}) if (cycle != 2'd3) cycle <= cycle + 2'd1;")
    lines.append("  always @* begin")
    if arguments.reset:
        port, level = arguments.reset.split("=")
        lines.append(f"    if (cycle < 2'd2) assume (in_{port} == 1'b{int(level)});")
    for condition in arguments.assume:
        lines.append(f"    assume ({condition});")
    lines.append("    assert (!trigger);")
    lines.append("  end")
    lines.append("endmodule")
    (out / "proof.sv").write_text("\n".join(lines) + "\n")

    # PROOF
    # The miter's flops start at zero, as the sign-off's own proof does.
    (out / "proof.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        "read_rtlil miter.il\nread -formal proof.sv\nprep -top proof\nsetundef -zero -init\n\n"
        "[files]\nmiter.il\nproof.sv\n")
    status = run(["sby", "-f", "proof.sby"], out / "sby.out", out, arguments.seconds)
    log = (out / "sby.out").read_text() if (out / "sby.out").exists() else ""
    if status is None:
        print(f"UNDECIDED after {arguments.seconds} s, see {out}")
        return 2
    if "DONE (PASS" in log:
        print(f"PROVED: {rule.name} changes no output of {top}")
        return 0
    if "DONE (FAIL" not in log:
        print(f"ERROR: the proof did not run, see {out}/sby.out")
        return 3
    for line in log.splitlines():
        if "failed" in line.lower() or "counterexample" in line.lower() or "trace" in line.lower():
            print(line)
    print(f"FAILED: {rule.name} changes an output of {top}, see {out}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
