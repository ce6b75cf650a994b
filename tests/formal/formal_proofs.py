#!/usr/bin/env python3
# ===========================================================================
# formal_proofs.py : builds and runs the mutant equivalence proofs
# ===========================================================================

import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")
BUILD = os.environ.get("FORMAL_BUILD", os.path.join(ROOT, "build", "formal"))
MAX_SLOTS = 4

FF_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe",
            "$sdffce", "$dffsr", "$dffsre", "$ff"}


# ===========================================================================
# Mutations
# ===========================================================================

# Each edit must match exactly once in the original file. A lost reset keeps
# the register's next-state logic in an always_ff block of its own without
# reset, so it loads its D at every edge, in reset too. A condition stuck at
# 1 moves the one assignment out of the if.
STAGE_3 = ("  // ==========================================================================\n"
           "  // Stage 3: residue check and results\n")

MUTATIONS = {
    "window_index_lost_reset": {
        "file": "replay_lane.sv",
        "module": "replay_lane",
        "edits": [
            ("      window_index   <= '0;\n      code_request   <= 1'b0;\n      code_index     <= '0;\n",
             "      code_request   <= 1'b0;\n      code_index     <= '0;\n"),
            ("      window_index   <= '0;\n      code_request   <= 1'b0;\n    end else begin\n",
             "      code_request   <= 1'b0;\n    end else begin\n"),
            ("        window_index  <= code_phase[25:21];\n", ""),
            ("  // Pass data and code window\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (pass_start) window_index <= '0;\n"
             "    else if (lane_word && crossing) window_index <= code_phase[25:21];\n"
             "  end\n\n"
             "  // Pass data and code window\n"),
        ],
    },
    "active_lost_reset": {
        "file": "replay_lane.sv",
        "module": "replay_lane",
        "edits": [
            ("      active         <= 1'b0;\n", ""),
            ("      active         <= pass_active;\n", ""),
            ("  // Pass data and code window\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (pass_start) active <= pass_active;\n"
             "  end\n\n"
             "  // Pass data and code window\n"),
        ],
    },
    "accumulated_fault_valid_stuck": {
        "file": "replay_lane.sv",
        "module": "replay_lane",
        "edits": [
            ("      accumulated_fault <= (!s2_first && accumulated_fault) || s2_fault;\n", ""),
            (STAGE_3,
             "  always_ff @(posedge clk) begin\n"
             "    accumulated_fault <= (!s2_first && accumulated_fault) || s2_fault;\n"
             "  end\n\n" + STAGE_3),
        ],
    },
    "accumulator_mi_valid_stuck": {
        "file": "replay_lane.sv",
        "module": "replay_lane",
        "edits": [
            ("      accumulator_mi    <= (s2_first ? 20'd0 : accumulator_mi) + 20'(s2_sum_mi)"
             " + 20'(s2_inject);\n", ""),
            (STAGE_3,
             "  always_ff @(posedge clk) begin\n"
             "    accumulator_mi <= (s2_first ? 20'd0 : accumulator_mi) + 20'(s2_sum_mi)"
             " + 20'(s2_inject);\n"
             "  end\n\n" + STAGE_3),
        ],
    },
    "sample_valid_lost_reset": {
        "file": "fe_capture.sv",
        "module": "fe_capture",
        "edits": [
            ("      sample_valid <= 1'b0;\n", ""),
            ("      sample_valid <= running;\n", ""),
            ("\nendmodule\n",
             "\n  always_ff @(posedge clk) sample_valid <= running;\n\nendmodule\n"),
        ],
    },
    "running_lost_reset": {
        "file": "fe_capture.sv",
        "module": "fe_capture",
        "edits": [
            ("      running      <= 1'b0;\n", ""),
            ("      running      <= 1'b1;\n", ""),
            ("\nendmodule\n",
             "\n  always_ff @(posedge clk) running <= 1'b1;\n\nendmodule\n"),
        ],
    },
    "fe_capture_copy": {
        "file": "fe_capture.sv",
        "module": "fe_capture",
        "edits": [],
    },
    "stream_idle_term_stuck": {
        "file": "sequencer.sv",
        "module": "sequencer",
        "rename": False,
        "edits": [
            ("                     && stream_idle && begin_delay == 2'b00 && passes_owed != 2'd2;\n",
             "                     && 1'b1 && begin_delay == 2'b00 && passes_owed != 2'd2;\n"),
        ],
    },
}


# ===========================================================================
# Proofs
# ===========================================================================

LANE_RTL = ["replay_lane.sv", "lane_tree.sv"]
FRONT_END_RTL = ["reset_sync.sv", "fe_capture.sv", "fe_decimator.sv", "fe_packer.sv"]
PASS_ORDER_RTL = ["sequencer.sv", "snapshot_reader.sv"]

LANE_COPIES = {"gold": "mutant"}
FRONT_END_COPIES = {"gold_sync": "mutant_sync", "gold_capture": "mutant_capture",
                    "gold_decimator": "mutant_decimator", "gold_packer": "mutant_packer"}

SCAN_TRACE = ["clk", "fe_rst_n", "scan_mode", "gold_rst_n",
              "gold_capture.running", "gold_capture.sample_valid", "mutant_capture.sample_valid",
              "gold_decimator.count", "mutant_decimator.count",
              "gold_decimator.filled", "mutant_decimator.filled",
              "gold_packer.epoch_mark", "gold_packer.push", "mutant_packer.push",
              "gold_packer.push_data", "mutant_packer.push_data"]

A1_ONLY_TRACE = ["clk", "rst_n", "pass_start", "word_valid", "word_last",
                 "gold.s2_valid", "gold.s2_fault", "gold.accumulated_fault",
                 "mutant.accumulated_fault", "gold.result_valid", "gold.result_fault",
                 "mutant.result_fault"]

# expect is the verdict the runner requires: proved or counterexample. Depth
# counts solver steps, two to a clock cycle, because every clock is an input.
# Controls start from zeros. Their counterexamples then hold for any start
# state, and ABC shares the identical logic of both copies. The two lane
# proofs took 109 and 45 s alone, but 242 (undecided at a 240 s limit) and
# 171 s in CI on a machine whose every core was busy (run C7), so their
# limit is 600 s; a proof still undecided then fails.
PROOFS = [
    {
        "name": "mutant_24_window_index",
        "top": "lane_miter", "wrapper": "lane_miter.sv", "rtl": LANE_RTL,
        "copies": LANE_COPIES, "mutation": "window_index_lost_reset",
        "helpers": "mutant_24.svh",
        "exempt": ["gold.window_index", "gold.s1_value_base", "gold.s1_value_following"],
        "mode": "prove", "engine": "smtbmc yices", "depth": 2,
        "expect": "proved", "timeout": 600,
    },
    {
        "name": "mutant_99_accumulated_fault",
        "top": "lane_miter", "wrapper": "lane_miter.sv", "rtl": LANE_RTL,
        "params": {"PASS_ORDER": 1},
        "copies": LANE_COPIES, "mutation": "accumulated_fault_valid_stuck",
        "helpers": "mutant_99.svh", "exempt": ["gold.accumulated_fault"],
        "mode": "prove", "engine": "smtbmc yices", "depth": 2,
        "expect": "proved", "timeout": 600,
    },
    {
        "name": "mutant_99_pass_order",
        "top": "pass_order_check", "wrapper": "pass_order_check.sv", "rtl": PASS_ORDER_RTL,
        "mode": "prove", "engine": "abc pdr",
        "expect": "proved", "timeout": 120,
    },
    {
        "name": "mutant_9_functional",
        "top": "front_end_miter", "wrapper": "front_end_miter.sv", "rtl": FRONT_END_RTL,
        "params": {"SCAN": 0},
        "copies": FRONT_END_COPIES, "mutation": "sample_valid_lost_reset",
        "helpers": "mutant_9.svh",
        "exempt": ["gold_capture.sample_valid", "gold_decimator.g_rail[0].window",
                   "gold_decimator.g_rail[1].window"],
        "mode": "prove", "engine": "smtbmc yices", "depth": 2,
        "expect": "proved", "timeout": 180,
    },
    # Scan mode passes fe_rst_n straight to the flops, so a reset pulse between
    # two edges leaves the stale sample_valid: not equivalent
    {
        "name": "mutant_9_scan",
        "top": "front_end_miter", "wrapper": "front_end_miter.sv", "rtl": FRONT_END_RTL,
        "params": {"SCAN": 1},
        "copies": FRONT_END_COPIES, "mutation": "sample_valid_lost_reset",
        "mode": "bmc", "engine": "abc bmc3", "depth": 60,
        "expect": "counterexample", "timeout": 120, "trace": SCAN_TRACE,
    },
    # The unmutated copy must prove in scan mode, so that the counterexample
    # above comes from the mutant alone
    {
        "name": "identity_9_scan",
        "top": "front_end_miter", "wrapper": "front_end_miter.sv", "rtl": FRONT_END_RTL,
        "params": {"SCAN": 1},
        "copies": FRONT_END_COPIES, "mutation": "fe_capture_copy", "exempt": [],
        "mode": "prove", "engine": "smtbmc yices", "depth": 2,
        "expect": "proved", "timeout": 120,
    },
    {
        "name": "control_24_active",
        "top": "lane_miter", "wrapper": "lane_miter.sv", "rtl": LANE_RTL,
        "copies": LANE_COPIES, "mutation": "active_lost_reset",
        "start": "zeros",
        "mode": "bmc", "engine": "abc bmc3", "depth": 40,
        "expect": "counterexample", "timeout": 120,
    },
    {
        "name": "control_99_accumulator_mi",
        "top": "lane_miter", "wrapper": "lane_miter.sv", "rtl": LANE_RTL,
        "params": {"PASS_ORDER": 1},
        "copies": LANE_COPIES, "mutation": "accumulator_mi_valid_stuck",
        "start": "zeros",
        "mode": "bmc", "engine": "abc bmc3", "depth": 60,
        "expect": "counterexample", "timeout": 180,
    },
    # A1 without A2 must leave mutant 99 distinguishable at the lane
    {
        "name": "control_99_a1_only",
        "top": "lane_miter", "wrapper": "lane_miter.sv", "rtl": LANE_RTL,
        "params": {"PASS_ORDER": 2},
        "copies": LANE_COPIES, "mutation": "accumulated_fault_valid_stuck",
        "start": "zeros",
        "mode": "bmc", "engine": "abc bmc3", "depth": 40,
        "expect": "counterexample", "timeout": 120, "trace": A1_ONLY_TRACE,
    },
    {
        "name": "control_99_stream_idle",
        "top": "pass_order_check", "wrapper": "pass_order_check.sv", "rtl": PASS_ORDER_RTL,
        "mutation": "stream_idle_term_stuck",
        "start": "zeros",
        "mode": "bmc", "engine": "abc bmc3", "depth": 200,
        "expect": "counterexample", "timeout": 120,
    },
    {
        "name": "control_9_running",
        "top": "front_end_miter", "wrapper": "front_end_miter.sv", "rtl": FRONT_END_RTL,
        "params": {"SCAN": 0},
        "copies": FRONT_END_COPIES, "mutation": "running_lost_reset",
        "start": "zeros",
        "mode": "bmc", "engine": "abc bmc3", "depth": 60,
        "expect": "counterexample", "timeout": 120,
    },
]


class SetupError(Exception):
    pass


# ===========================================================================
# Build
# ===========================================================================

def write_mutant(mutation_name, folder):
    mutation = MUTATIONS[mutation_name]
    with open(os.path.join(RTL, mutation["file"])) as handle:
        text = handle.read()
    for old, new in mutation["edits"]:
        count = text.count(old)
        if count != 1:
            raise SetupError(f"mutation {mutation_name}: edit matches {count} times: {old.strip()[:60]}")
        text = text.replace(old, new)
    name = mutation["file"]
    if mutation.get("rename", True):
        header = f"module {mutation['module']} ("
        if text.count(header) != 1:
            raise SetupError(f"mutation {mutation_name}: module header not found")
        text = text.replace(header, f"module {mutation['module']}_mutant (")
        name = mutation["file"].replace(".sv", "_mutant.sv")
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    return name


def source_list(proof, folder):
    sources = []
    mutant_file = None
    if proof.get("mutation"):
        mutant_file = write_mutant(proof["mutation"], folder)
    replaced = None
    if proof.get("mutation") and not MUTATIONS[proof["mutation"]].get("rename", True):
        replaced = MUTATIONS[proof["mutation"]]["file"]
    for name in proof["rtl"]:
        if name == replaced:
            continue
        shutil.copy(os.path.join(RTL, name), folder)
        sources.append(name)
    if mutant_file:
        sources.append(mutant_file)
    for name in ("initial_assume.v", proof["wrapper"]):
        shutil.copy(os.path.join(HERE, name), folder)
    sources.append(proof["wrapper"])
    return sources


def read_command(proof, sources):
    words = ["read_slang", "--top", proof["top"]]
    words += [f"-G {key}={value}" for key, value in proof.get("params", {}).items()]
    return "read_verilog -formal initial_assume.v\n" + " ".join(words + sources)


def list_registers(proof, folder, sources):
    script = os.path.join(folder, "registers.ys")
    with open(script, "w") as handle:
        handle.write(read_command(proof, sources) + "\nproc\nwrite_json registers.json\n")
    run = subprocess.run(["yosys", "-q", "-l", "registers.log", "registers.ys"], cwd=folder,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        raise SetupError(f"register listing failed, see {folder}/registers.log")
    with open(os.path.join(folder, "registers.json")) as handle:
        design = json.load(handle)["modules"][proof["top"]]

    driven = set()
    for cell in design["cells"].values():
        if cell["type"] in FF_TYPES:
            driven.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = {name for name, net in design["netnames"].items()
             if not net["hide_name"] and net["bits"]
             and all(isinstance(bit, int) and bit in driven for bit in net["bits"])}

    pairs = []
    for gold, mutant in proof["copies"].items():
        for name in sorted(names):
            if name.startswith(gold + "."):
                twin = mutant + name[len(gold):]
                if twin not in names:
                    raise SetupError(f"{name} has no register {twin} in the mutated copy")
                pairs.append((name, twin))
        for name, memory in sorted(design.get("memories", {}).items()):
            if name.startswith(gold + "."):
                twin = mutant + name[len(gold):]
                if twin not in design["memories"]:
                    raise SetupError(f"memory {name} has no twin {twin}")
                for index in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
                    pairs.append((f"{name}[{index}]", f"{twin}[{index}]"))
    if not pairs:
        raise SetupError("no registers found in the gold copy")
    return pairs


def write_includes(proof, folder, sources):
    start = []
    match = []
    helpers = []
    for name in ("start_state.svh", "state_match.svh", "helpers.svh"):
        open(os.path.join(folder, name), "w").close()
    if proof.get("copies"):
        pairs = list_registers(proof, folder, sources)
        terms = "\n                      && ".join(f"({gold} == {mutant})" for gold, mutant in pairs)
        start = ["  // Generated by formal_proofs.py: every register equal in both copies\n",
                 "  logic start_state_equal;\n\n",
                 f"  assign start_state_equal = {terms};\n\n",
                 "  initial_assume u_start_state (.holds (start_state_equal));\n"]
        if "exempt" in proof:
            known = {gold for gold, _ in pairs}
            missing = [name for name in proof["exempt"] if name not in known]
            if missing:
                raise SetupError(f"exempt registers not found: {', '.join(missing)}")
            match = ["  // Generated by formal_proofs.py: registers outside the exempt list stay equal\n",
                     "  always_comb begin\n"]
            match += [f"    assert ({gold} == {mutant});\n" for gold, mutant in pairs
                      if re.sub(r"\[\d+\]$", "", gold) not in proof["exempt"]]
            match += ["  end\n"]
        if proof.get("helpers"):
            with open(os.path.join(HERE, proof["helpers"])) as handle:
                helpers = [handle.read()]
    for name, lines in (("start_state.svh", start), ("state_match.svh", match),
                        ("helpers.svh", helpers)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.writelines(lines)


def write_sby(proof, folder, sources):
    options = [f"mode {proof['mode']}", "multiclock on", f"timeout {proof['timeout']}"]
    if "depth" in proof:
        options.append(f"depth {proof['depth']}")
    files = sources + ["initial_assume.v"]
    if proof.get("copies"):
        files += ["start_state.svh", "state_match.svh", "helpers.svh"]
    text = ("[options]\n" + "\n".join(options) + "\n\n"
            "[engines]\n" + proof["engine"] + "\n\n"
            "[script]\n" + read_command(proof, sources) + "\n"
            f"prep -top {proof['top']}\n"
            + ("memory_map\nopt_clean\nsetundef -zero -init\n" if proof.get("start") == "zeros" else "")
            + "\n"
            "[files]\n" + "\n".join(os.path.join(folder, name) for name in files) + "\n")
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(text)


def build(proof):
    folder = os.path.join(BUILD, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sources = source_list(proof, folder)
    write_includes(proof, folder, sources)
    write_sby(proof, folder, sources)
    return folder


# ===========================================================================
# Results
# ===========================================================================

def parse_result(proof, folder):
    log_path = os.path.join(folder, "sby.log")
    if not os.path.exists(log_path):
        return "error", "no sby log", None
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        return "error", "no DONE line in sby log", None
    status = done[-1][0]
    failed = re.search(r"failed assertion (\S+) at (\S+)(?: step (\d+))?", log)
    trace = re.search(r"counterexample trace(?: \[basecase\])?: (\S+)", log)
    detail = None
    if failed:
        detail = {"assertion": failed.group(2), "step": failed.group(3),
                  "trace": os.path.join(folder, trace.group(1)) if trace else None}

    if status == "PASS" and proof["mode"] == "prove":
        return "proved", "", detail
    if status == "FAIL":
        where = f"at {detail['assertion']}" if detail else "without a failing assertion"
        return "counterexample", where, detail
    if status == "PASS":
        return "undecided", f"no counterexample within {proof['depth']} steps", detail
    if status == "UNKNOWN":
        return "undecided", "induction failed", detail
    if status == "TIMEOUT":
        return "undecided", f"time limit {proof['timeout']} s", detail
    return "error", f"sby status {status}", detail


def verdict_text(proof, verdict, note):
    words = {
        "proved": "proved equivalent" if proof.get("copies") else "proved",
        "counterexample": "counterexample found",
        "undecided": "undecided",
        "error": "error",
    }[verdict]
    return f"{words} ({note})" if note else words


def read_vcd(path):
    codes = {}
    values = {}
    times = []
    scope = []
    now = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                codes.setdefault(parts[3], []).append(".".join(scope[1:] + [parts[4]]))
            elif line.startswith("#"):
                # smtbmc writes step n at 10 n and an empty half step after it
                now = int(line[1:])
                if now % 10 == 0:
                    times.append(now)
            elif now is not None and line[:1] in ("0", "1", "x", "z"):
                for name in codes.get(line[1:], []):
                    values.setdefault(name, {})[now] = line[0]
            elif now is not None and line[:1] == "b":
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    values.setdefault(name, {})[now] = value
    return times, values


def trace_report(proof, detail):
    lines = []
    if not detail or not detail.get("trace") or not os.path.exists(detail["trace"]):
        return ["    no trace file"]
    times, values = read_vcd(detail["trace"])
    steps = int(detail["step"]) + 1 if detail.get("step") else len(times)
    times = times[:steps]
    clock = values.get("clk", {})
    previous = None
    edges = 0
    for time_point in times:
        level = clock.get(time_point, previous)
        if previous == "0" and level == "1":
            edges += 1
        previous = level
    lines.append(f"    trace: {steps} solver steps, {edges} rising clk edges, "
                 f"failing assertion {detail['assertion']}")
    width = max(len(name) for name in proof["trace"])
    for name in proof["trace"]:
        if name not in values:
            lines.append(f"    {name:<{width}}  (not in trace)")
            continue
        row = []
        last = "-"
        for time_point in times:
            last = values[name].get(time_point, last)
            try:
                row.append(format(int(last, 2), "x"))
            except ValueError:
                row.append(last)
        lines.append(f"    {name:<{width}}  " + " ".join(row))
    return lines


# ===========================================================================
# Run
# ===========================================================================

def slots_for(proof):
    # smtbmc proves with two solver processes, base case and induction
    return 2 if proof["mode"] == "prove" and proof["engine"].startswith("smtbmc") else 1


def main(selected):
    began = time.time()
    slots = max(1, min(int(os.environ.get("FORMAL_JOBS", MAX_SLOTS)), MAX_SLOTS))
    proofs = [proof for proof in PROOFS if not selected or proof["name"] in selected]
    unknown = set(selected) - {proof["name"] for proof in PROOFS}
    if unknown:
        print(f"unknown proof: {', '.join(sorted(unknown))}")
        return 1
    os.makedirs(BUILD, exist_ok=True)

    results = {}
    folders = {}
    for proof in proofs:
        try:
            folders[proof["name"]] = build(proof)
        except (SetupError, OSError, KeyError, ValueError) as error:
            results[proof["name"]] = ("error", f"setup: {error}", None, 0.0)

    waiting = [proof for proof in proofs if proof["name"] not in results]
    waiting.sort(key=lambda proof: -proof["timeout"] * slots_for(proof))
    running = {}
    free = slots
    while waiting or running:
        for proof in list(waiting):
            need = slots_for(proof)
            # a two-process proof may run alone when fewer slots are given
            if need <= free or (not running and free == slots):
                waiting.remove(proof)
                folder = folders[proof["name"]]
                log = open(os.path.join(folder, "sby.log"), "w")
                process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=log,
                                           stderr=subprocess.STDOUT, start_new_session=True)
                running[proof["name"]] = (proof, process, log, time.time(), need)
                free -= need
        time.sleep(0.5)
        for name, (proof, process, log, start, need) in list(running.items()):
            elapsed = time.time() - start
            # sby enforces its own limit, this one catches a hung tool
            if process.poll() is None and elapsed > proof["timeout"] + 60:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                log.close()
                results[name] = ("undecided", "killed at the hard time limit", None, elapsed)
                del running[name]
                free += need
            elif process.poll() is not None:
                log.close()
                verdict, note, detail = parse_result(proof, folders[name])
                results[name] = (verdict, note, detail, elapsed)
                del running[name]
                free += need

    passed = 0
    failed = 0
    print(f"{'proof':<30} {'result':<6} {'verdict':<60} {'seconds':>7}")
    for proof in proofs:
        verdict, note, detail, elapsed = results[proof["name"]]
        ok = verdict == proof["expect"]
        if ok and verdict == "counterexample" and detail:
            ok = os.path.basename(detail["assertion"]).startswith(proof["wrapper"])
            if not ok:
                note += ", not an output or property assertion"
        if not ok:
            note = (note + ", " if note else "") + f"expected {proof['expect']}"
        passed += ok
        failed += not ok
        print(f"{proof['name']:<30} {'PASS' if ok else 'FAIL':<6} "
              f"{verdict_text(proof, verdict, note):<60} {elapsed:7.1f}")
        if proof.get("trace") and verdict == "counterexample":
            print("\n".join(trace_report(proof, detail)))
    print(f"formal: wall time {time.time() - began:.0f} s")
    print(f"formal: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
