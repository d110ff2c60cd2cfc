#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

# No bytecode cache beside the scripts in the checkout.
sys.dont_write_bytecode = True
from scan_shift import FLOW_HOME, RESULTS, ROOT, SRAM_MODELS, Netlist, run

CELL_MODELS = FLOW_HOME / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
CONTROLS = ["ref_ready", "align_valid", "align_sol", "segment_valid", "reg_ack"] + [f"scan_out[{bit}]" for bit in range(8)]
DATA = {"align_data": "align_valid", "segment_data": "segment_valid", "reg_rdata": "reg_ack"}


# Kit cell models with a clock-to-output delay on every storage cell. With zero
# delay everywhere, Icarus can update a flip-flop's Q before a flip-flop deeper
# in the clock tree has seen the same edge.
def delayed_models(work):
    text = CELL_MODELS.read_text()
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", text, flags=re.M)
    if count < 10:
        raise RuntimeError(f"{CELL_MODELS}: found only {count} storage outputs to delay")
    models = work / "sg13g2_stdcell_q_delay.v"
    models.write_text(delayed)
    return [models] + SRAM_MODELS


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the gate-level netlist (Icarus).")
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/s1/reset_xcheck")
    parser.add_argument("--idle-cycles", type=int, default=600)
    parser.add_argument("--cut-reset", metavar="PORT",
                        help="check a broken copy of the netlist instead, in which the flip-flop behind PORT has no reset")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)

    def fail(message):
        print(f"reset xcheck: FAIL: {message}")
        sys.exit(1)

    netlist = args.netlist
    if args.cut_reset:
        try:
            parsed = Netlist(netlist)
        except (OSError, ValueError) as error:
            fail(str(error))
        if args.cut_reset not in parsed.outputs:
            fail(f"{args.cut_reset} is not an output port")
        flop = parsed.port_flop(args.cut_reset)
        if flop is None:
            fail(f"no flip-flop drives {args.cut_reset}")
        netlist = args.work / "broken_reset.v"
        netlist.write_text(parsed.rewire(flop, "RESET_B", ""))
        print(f"broken copy {netlist}: reset pin of {flop}, which drives {args.cut_reset}, left open")
    elif not netlist.is_file():
        fail(f"no netlist {netlist}")

    print("control outputs: " + ", ".join(CONTROLS))
    print("data outputs, checked while their qualifier is high: " +
          ", ".join(f"{bus} ({qualifier})" for bus, qualifier in DATA.items()))

    # SIMULATION
    try:
        models = delayed_models(args.work)
    except (OSError, RuntimeError) as error:
        fail(str(error))
    binary = args.work / "reset_xcheck.vvp"
    compile_log = args.work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "reset_xcheck_tb",
               str(ROOT / "tb/gate/reset_xcheck_tb.v"), str(netlist)] + [str(model) for model in models]
    if run(command, compile_log, args.timeout) != 0:
        fail(f"iverilog failed, see {compile_log}")
    simulation_log = args.work / "simulation.log"
    status = run(["vvp", "-n", str(binary), f"+idle_cycles={args.idle_cycles}"], simulation_log, args.timeout)

    results = {}
    for line in simulation_log.read_text().splitlines():
        found = re.match(r"output (\S+): (\d+) of (\d+) samples unknown", line)
        if found:
            results[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        if found or line.startswith("resets asserted"):
            print(line)
    expected = CONTROLS + list(DATA)
    if status != 0 or sorted(results) != sorted(expected):
        fail(f"simulation did not finish, see {simulation_log}")
    if any(samples < args.idle_cycles for _, samples in results.values()):
        fail(f"simulation sampled fewer than {args.idle_cycles} cycles, see {simulation_log}")

    unknown = [name for name in expected if results[name][0]]
    if unknown:
        parsed = Netlist(netlist)
        for name in unknown:
            flop = parsed.port_flop(name) if name in parsed.outputs else None
            if flop:
                reset = parsed.pin(flop, "RESET_B")
                driver = parsed.driver.get(reset)
                if reset is None:
                    print(f"{name} comes from {flop}, whose reset pin is open")
                elif driver and parsed.master(driver[0]).startswith("sg13g2_tiehi"):
                    print(f"{name} comes from {flop}, which has no reset")
                else:
                    print(f"{name} comes from {flop}, which has a reset")
    seconds = time.time() - started
    if unknown:
        fail(f"unknown after reset: {', '.join(unknown)} ({seconds:.0f} s)")
    samples = results[CONTROLS[0]][1]
    print(f"reset xcheck: PASS: {len(CONTROLS)} control outputs known in all {samples} clk cycles from reset to "
          f"{args.idle_cycles} idle cycles after it ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
