#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/huallaga_reg/main"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name
    for name in (
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    )
]

SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq?_\d+$")
FLOPS = re.compile(r"sg13g2_s?dfr\w*_\d+$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
# scan_out leaves through an AND with scan_en, which passes the chain while shifting.
SCAN_OUT_GATES = re.compile(r"sg13g2_and2_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CHAINS = 8


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# FLAT NETLIST AS WRITTEN BY OPENROAD
class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.spans = {}
        self.alias = {}
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
        for match in re.finditer(r"[^;]*;", self.text):
            statement = match.group(0)[:-1].strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "wire"):
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(\[(\d+):(\d+)\])?\s*(\S+)", words[1])
                name = net_name(declaration.group(4))
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.outputs if words[0] == "output" else self.inputs).extend(bits)
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.join(net_name(left), net_name(right))
            else:
                head = re.match(r"(\S+)\s+(\\\S+\s|\S+?)\s*\(", statement)
                if not head:
                    raise ValueError(f"{self.path}: can't read statement '{statement[:80]}'")
                instance = net_name(head.group(2))
                pins = {pin: net_name(net) for pin, net in connection.findall(statement[head.end():]) if net}
                self.cells[instance] = (head.group(1), pins)
                self.spans[instance] = (match.start(), match.end())

        self.loads = {}
        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_net = {port: self.find(port) for port in self.inputs + self.outputs}
        self.output_ports = {}
        for port in self.outputs:
            self.output_ports.setdefault(self.port_net[port], []).append(port)
        self.input_ports = {self.port_net[port]: port for port in self.inputs}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def master(self, instance):
        return self.cells[instance][0]

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)

    # Rewrite one pin of one instance, for the broken copies.
    def rewire(self, instance, pin, net):
        start, end = self.spans[instance]
        statement = self.text[start:end]
        pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)" % pin)
        if not pattern.search(statement):
            raise ValueError(f"{instance} has no pin {pin}")
        statement = pattern.sub(lambda _: f".{pin}({net})", statement, count=1)
        return self.text[:start] + statement + self.text[end:]

    # Loads reached through buffers and inverters, with the inversion on the way.
    def reach(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if pin == "A" and (BUFFERS.match(master) or (SCAN_OUT_GATES.match(master) and instance.startswith("scan_out_gate_"))) and self.pin(instance, "X"):
                    pending.append((self.pin(instance, "X"), inverted))
                elif pin == "A" and INVERTERS.match(master) and self.pin(instance, "Y"):
                    pending.append((self.pin(instance, "Y"), inverted ^ 1))
                elif pin == "SCD" and SCAN_FLOPS.match(master):
                    found.append(("flop", instance, inverted))
        return found

    # Clock port behind buffers, inverters and clock gates, and its inversion.
    def clock_source(self, net):
        inverted = 0
        for _ in range(200):
            if net in self.input_ports:
                return self.input_ports[net], inverted
            if net not in self.driver:
                return None, inverted
            instance, _ = self.driver[net]
            master = self.master(instance)
            if BUFFERS.match(master):
                net = self.pin(instance, "A")
            elif INVERTERS.match(master):
                net = self.pin(instance, "A")
                inverted ^= 1
            elif CLOCK_GATES.match(master):
                net = self.pin(instance, "CLK")
            else:
                return None, inverted
        return None, inverted

    # Flip-flop behind an output port, through buffers.
    def port_flop(self, port):
        net = self.port_net[port]
        for _ in range(50):
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            master = self.master(instance)
            if FLOPS.match(master):
                return instance
            if not BUFFERS.match(master):
                return None
            net = self.pin(instance, "A")
        return None


def trace_chains(netlist):
    chains = []
    errors = []
    owner = {}
    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        chain = {"index": index, "flops": [], "inverted": 0, "clock": None, "end": None}
        chains.append(chain)
        if scan_in not in netlist.port_net or scan_out not in netlist.port_net:
            errors.append(f"chain {index} has no port {scan_in} or {scan_out}")
            continue
        net = netlist.port_net[scan_in]
        last = scan_in
        while True:
            found = netlist.reach(net)
            if len(found) != 1:
                what = "ends nowhere" if not found else "forks to " + ", ".join(name for _, name, _ in found[:4])
                place = f"flip-flop {len(chain['flops'])} ({last})" if chain["flops"] else last
                errors.append(f"chain {index} {what} after {place}")
                break
            kind, name, inverted = found[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["end"] = name
                if name != scan_out:
                    errors.append(f"chain {index} reaches {name} instead of {scan_out}")
                break
            if name in owner:
                errors.append(f"chain {index} runs into {name}, which is already in chain {owner[name]}")
                break
            owner[name] = index
            chain["flops"].append(name)
            last = name
            net = netlist.pin(name, "Q")
            if net is None:
                errors.append(f"chain {index} stops at {name}, whose Q is open")
                break

        clocks = set()
        for flop in chain["flops"]:
            clocks.add(netlist.clock_source(netlist.pin(flop, "CLK")))
        if len(clocks) > 1:
            errors.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
        elif clocks:
            port, inverted = clocks.pop()
            if port is None:
                errors.append(f"chain {index} has clock pins that reach no clock port")
            elif inverted:
                errors.append(f"chain {index} is clocked on the falling edge of {port}")
            chain["clock"] = port

    scan_flops = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOPS.match(master)]
    left_out = [name for name in scan_flops if name not in owner]
    if left_out:
        errors.append(f"{len(left_out)} scan flip-flops are on no chain, for example {left_out[0]}")
    plain = [name for name, (master, _) in netlist.cells.items() if FLOPS.match(master) and not SCAN_FLOPS.match(master)]
    if plain:
        errors.append(f"{len(plain)} flip-flops are not scan flip-flops, for example {plain[0]}")
    return chains, errors, len(scan_flops)


# Cell functions from the kit's Liberty. Yosys leaves out the clock gates,
# whose model is kept with the testbench.
def liberty_models(work):
    models = work / "sg13g2_stdcell_liberty.v"
    command = ["yosys", "-q", "-p", f"read_liberty -overwrite -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"]
    if run(command, work / "models.log", 300) != 0 or not models.is_file():
        raise RuntimeError(f"yosys could not read {CELL_LIBERTY}, see {work / 'models.log'}")
    return [models, ROOT / "tb/gate/sg13g2_slgcp_1.v"] + SRAM_MODELS


# A tool that is missing or runs past its time counts as a failed step.
def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            output.write(f"\nstopped after {timeout} s\n")
            return -1
        except OSError as error:
            output.write(f"\n{error}\n")
            return -1
    return result.returncode


# BROKEN COPIES
def break_netlist(netlist, chains, fault, work):
    flops = chains[3]["flops"]
    position = len(flops) // 2
    pin = "SCD" if fault == "link" else "SCE"
    text = netlist.rewire(flops[position], pin, "1'b0")
    note = f"{pin} of {flops[position]}, flip-flop {position + 1} of chain 3, tied low"
    broken = work / f"broken_{fault}.v"
    broken.write_text(text)
    return broken, note


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain on the gate-level netlist (Verilator).")
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/s1/scan_shift")
    parser.add_argument("--break", dest="fault", choices=["link", "enable"],
                        help="check a broken copy of the netlist instead: a chain link cut, or one scan enable tied low")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)

    def fail(message):
        print(f"scan shift: FAIL: {message}")
        sys.exit(1)

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        chains, errors, scan_flops = trace_chains(netlist)
        if args.fault and not errors:
            broken, note = break_netlist(netlist, chains, args.fault, args.work)
            print(f"broken copy {broken}: {note}")
            netlist = Netlist(broken)
            chains, errors, scan_flops = trace_chains(netlist)
    except (OSError, ValueError) as error:
        fail(str(error))

    # CHAINS
    print(f"netlist {netlist.path}: {len(netlist.cells)} instances, {scan_flops} scan flip-flops")
    print("chain  clock     length  inverted  first flip-flop")
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {str(chain['clock']):<8} {len(chain['flops']):>7}  {chain['inverted']:>8}  {first}")
    for error in errors:
        print(f"error: {error}")
    if errors:
        more = f" (and {len(errors) - 1} more errors)" if len(errors) > 1 else ""
        fail(errors[0] + more)

    # SIMULATION
    try:
        models = liberty_models(args.work)
    except (OSError, RuntimeError) as error:
        fail(str(error))
    build = args.work / "obj"
    build_log = args.work / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-Mdir", str(build), "-CFLAGS", "-O1",
               str(ROOT / "tb/gate/scan_shift_tb.v"), str(netlist.path)] + [str(model) for model in models]
    if run(command, build_log, args.timeout) != 0:
        fail(f"verilator failed, see {build_log}")
    plusargs = []
    for chain in chains:
        index = chain["index"]
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['inverted']}",
                     f"+domain{index}={0 if chain['clock'] == 'clk' else 1}"]
    simulation_log = args.work / "simulation.log"
    status = run([str(build / "Vscan_shift_tb")] + plusargs, simulation_log, args.timeout)
    results = {}
    for line in simulation_log.read_text().splitlines():
        found = re.match(r"chain (\d+): (\d+) pulses, (\d+) bits compared, (\d+) mismatches(.*)", line)
        if found:
            results[int(found.group(1))] = found
            print(line)
    if status != 0 or len(results) != CHAINS:
        fail(f"simulation did not finish, see {simulation_log}")
    bad = [index for index, found in results.items() if int(found.group(4)) or not int(found.group(3))]
    seconds = time.time() - started
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    if bad:
        if len(bad) > 1:
            fail(f"chains {', '.join(map(str, bad))} lose or alter bits ({seconds:.0f} s)")
        fail(f"chain {bad[0]} loses or alters bits ({seconds:.0f} s)")
    print(f"scan shift: PASS: 8 chains of {lengths} flip-flops shift exactly ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
