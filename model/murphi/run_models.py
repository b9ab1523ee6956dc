#!/usr/bin/env python3
"""Build and run the Murphi protocol models with rumur, and their planted faults."""
import argparse
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
LIMIT_SECONDS = 300
# A liveness fault is reported only after the whole search and the proof that follows it
FAULT_LIMIT_SECONDS = 600

# Each planted fault must make its model fail; (model, name, original text, faulty text)
FAULTS = [
    ("descriptors", "read before the slot's writes",
     "    & writes_issued[d] = writes_queued[d]\n  ==>",
     "    & true\n  ==>"),
    ("descriptors", "arrival sent during the announce walk",
     "  if !walk_pending then",
     "  if true then"),
    ("descriptors", "no clear acknowledge after a sys_clk reset",
     "  clear_dispatch();\n  awaiting_ack := true;\n  push_event(CLEAR_ALL",
     "  clear_dispatch();\n  awaiting_ack := false;\n  push_event(CLEAR_ALL"),
    ("descriptors", "announce walk before the clear acknowledge",
     "  walk_pending & walk_cleared & !awaiting_ack & event_count < EVENT_DEPTH",
     "  walk_pending & walk_cleared & event_count < EVENT_DEPTH"),
    ("credit", "reload of T with packets in flight",
     "  reload := message.quiet & message.epoch = epoch & framer_count = 0;",
     "  reload := framer_count = 0;"),
    ("credit", "no idle reload",
     "      if reload then\n        dispatched := message.accepted;\n      end;",
     "      if false then\n        dispatched := message.accepted;\n      end;"),
    ("credit", "no modulator restart count",
     "    if message.restarts != seen_restarts\n       | (",
     "    if ("),
    ("tag_pipeline", "forwarding from two ops ahead only",
     "  FORWARD_DEPTH : 3;",
     "  FORWARD_DEPTH : 2;"),
    ("tag_pipeline", "pick enters while earlier ops are in the engine",
     "    !awaiting_reply & !busy_engine() & !write_request",
     "    !awaiting_reply & read_stage.op.kind = NONE & !write_request"),
    ("tag_pipeline", "pick enters while the group awaits a reply",
     "    !awaiting_reply & !busy_engine() & !write_request",
     "    !busy_engine() & !write_request"),
    ("tag_pipeline", "clock forwarded only from a pick of the op's own set",
     "        operand.group.set_clock[own] := ahead.result.group.set_clock[own];\n",
     "        if own = ahead.op.set then\n"
     "          operand.group.set_clock[own] := ahead.result.group.set_clock[own];\n"
     "        end;\n"),
    ("tag_pipeline", "narrow clock not forwarded from a realigning pick of another set",
     "        operand.group.set_clock[own] := ahead.result.group.set_clock[own];\n",
     "        if own = ahead.op.set | own = WIDE then\n"
     "          operand.group.set_clock[own] := ahead.result.group.set_clock[own];\n"
     "        end;\n"),
    ("tag_pipeline", "realigned set keeps its clock",
     "          if t != s then st.group.set_clock[t] := op.root_tag; end;\n",
     ""),
    ("tag_pipeline", "realign of a set whose root is at or above V",
     "      if !by_root | before(op.root_tag, sub(old_clock, st.group.offset[t])) then",
     "      if true then"),
    ("tag_pipeline", "equal keys to the wide root",
     "      if !wide_in | before(key, wide_key) | !before(wide_key, key) then",
     "      if !wide_in | before(key, wide_key) then"),
    ("tag_pipeline", "five cycles after a configuration write",
     "  CONFIG_GAP    : 6;",
     "  CONFIG_GAP    : 5;"),
    ("tag_pipeline", "no restart on a change of set",
     "  if op.setting.set != st.config[op.flow].set\n     | (st.flows[op.flow].count = 0",
     "  if (st.flows[op.flow].count = 0"),
    ("tag_pipeline", "tree update takes its set from the configuration",
     "      tree_stage_set := old_write.op.set;",
     "      tree_stage_set := old_write.result.config[f].set;"),
    ("tag_pipeline", "restart without the realign mark",
     "    marks := inserts & (op.kind = ARRIVAL | old.restart);",
     "    marks := inserts & op.kind = ARRIVAL;"),
    ("tag_pipeline", "restart keeps the stored tag in both halves",
     "  if st.flows[f].restart then\n    st.flows[f].tag := st.group.set_clock[s];\n",
     "  if st.flows[f].restart then\n"),
    ("tag_pipeline", "pick leaves its flow in the tree",
     "    if old_write.op.kind = PICK | old_write.inserts then",
     "    if old_write.inserts then"),
    ("tag_pipeline", "configuration gap never runs out",
     "    gap := gap - 1;",
     "    gap := gap;"),
]


def run_model(source: pathlib.Path, work: pathlib.Path, name: str,
              threads: int, limit: int = LIMIT_SECONDS) -> tuple[str, str, float]:
    work.mkdir(parents=True, exist_ok=True)
    c_file = work / f"{name}.c"
    binary = work / name
    subprocess.run(["rumur", "--deadlock-detection", "off", "--threads", str(threads), str(source),
                    "-o", str(c_file)],
                   check=True, capture_output=True, text=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"],
                   check=True, capture_output=True, text=True)
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return "timeout", "", limit
    elapsed = time.monotonic() - start
    output = result.stdout + result.stderr
    (work / f"{name}.out").write_text(output)
    states = next((line.strip() for line in output.splitlines() if "states," in line), "")
    if "No error found." in output and result.returncode == 0:
        return "pass", states, elapsed
    return "fail", states, elapsed


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/murphi")
    parser.add_argument("--threads", type=int, default=3, help="verifier threads (0 for every core)")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    problems = 0

    for model in ("descriptors", "credit", "tag_pipeline"):
        verdict, states, elapsed = run_model(HERE / f"{model}.m", work, model, args.threads)
        print(f"{model}: {verdict} ({states}; {elapsed:.0f} s)")
        problems += verdict != "pass"

    for model, name, original, faulty in FAULTS:
        text = (HERE / f"{model}.m").read_text()
        if original not in text:
            print(f"{model} fault '{name}': text not found in the model")
            problems += 1
            continue
        faulty_source = work / f"{model}_fault.m"
        faulty_source.write_text(text.replace(original, faulty, 1))
        verdict, _, elapsed = run_model(faulty_source, work, f"{model}_fault", args.threads,
                                        FAULT_LIMIT_SECONDS)
        caught = verdict == "fail"
        print(f"{model} fault '{name}': {'caught' if caught else 'NOT caught'} ({elapsed:.0f} s)")
        problems += not caught

    print(f"{problems} problem(s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
