#!/usr/bin/env python3
"""Small generated three-level designs for the flat timing checks."""

import pathlib
import sys

BUFFER = "BUFx2_ASAP7_75t_L"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"

# Buffers added to one clock or data path of each case
CASES = {
    "flat_good": {},
    "flop_skew_high": {"lane_flop_clock": 10},
    "insertion_delay_high": {"top_root": 40},
    "budget_high": {"lane_slot_input": 24},
    "budget_untimed": {"lane_ready_open": True},
}


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []
        self.nets = {}

    def connect(self, net, pin, direction):
        self.nets.setdefault(net, []).append((pin, direction))

    def cell(self, kind, name, pins):
        self.cells.append((kind, name, pins))
        for pin, (net, direction) in pins.items():
            self.connect(net, f"{name}:{pin}", direction)

    def buffer(self, kind, name, source, target):
        self.cell(kind, name, {"A": (source, "I"), "Y": (target, "O")})

    def chain(self, prefix, source, target, count):
        net = source
        for index in range(count):
            self.buffer(BUFFER, f"{prefix}{index}", net, f"{prefix}{index}_y")
            net = f"{prefix}{index}_y"
        self.buffer(BUFFER, f"{prefix}_end", net, target)

    def flop(self, name, clock, data, output):
        self.cell(FLOP, name, {"CLK": (clock, "I"), "D": (data, "I"), "QN": (output, "O")})

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(name for name, _ in self.ports)});"]
        for name, direction in self.ports:
            lines.append(f"  {'input' if direction == 'I' else 'output'} {name};")
        port_names = {name for name, _ in self.ports}
        for net in sorted(self.nets):
            if net not in port_names:
                lines.append(f"  wire {net};")
        for kind, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, (net, _) in pins.items())
            lines.append(f"  {kind} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = [
            '*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "generated"', '*VENDOR "none"',
            '*PROGRAM "make_flat.py"', '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
            "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS",
        ]
        lines += [f"{name} {direction}" for name, direction in self.ports]
        port_directions = dict(self.ports)

        # Each net is a star of 0.02 kohm branches from its driver, with 0.5 fF on every node
        for net, pins in sorted(self.nets.items()):
            nodes = list(pins)
            if net in port_directions:
                nodes.append((net, "P"))
            lines += ["", f"*D_NET {net} {0.5 * len(nodes):.3f}", "*CONN"]
            for pin, direction in nodes:
                if direction == "P":
                    lines.append(f"*P {pin} {port_directions[net]}")
                else:
                    lines.append(f"*I {pin} {direction}")
            drivers = [pin for pin, direction in nodes if direction == "O"
                       or (direction == "P" and port_directions[net] == "I")]
            root = drivers[0] if drivers else nodes[0][0]
            lines.append("*CAP")
            for index, (pin, _) in enumerate(nodes, 1):
                lines.append(f"{index} {pin} 0.5")
            lines.append("*RES")
            branches = [pin for pin, _ in nodes if pin != root]
            for index, pin in enumerate(branches, 1):
                lines.append(f"{index} {root} {pin} 0.02")
            lines.append("*END")
        return "\n".join(lines) + "\n"


def lane(case):
    module = Module("cda_lane", [("clk", "I"), ("slot_valid", "I"), ("slot_ready", "O"),
                                 ("fit_valid", "O"), ("fit_ready", "I")])
    module.buffer(CLOCK_BUFFER, "clock_root", "clk", "clock_leaf")
    skewed = case.get("lane_flop_clock", 0)
    if skewed:
        module.chain("clock_delay", "clock_leaf", "clock_late", skewed)
    module.chain("slot_input", "slot_valid", "slot_data", case.get("lane_slot_input", 0))
    module.flop("slot_register", "clock_late" if skewed else "clock_leaf", "slot_data", "slot_q")
    module.buffer(BUFFER, "fit_logic", "slot_q", "fit_d")
    module.flop("fit_register", "clock_leaf", "fit_d", "fit_valid")
    if case.get("lane_ready_open"):
        module.flop("ready_register", "clock_leaf", "slot_q", "slot_ready")
    else:
        module.buffer(BUFFER, "ready_input", "fit_ready", "ready_d")
        module.flop("ready_register", "clock_leaf", "ready_d", "slot_ready")
    return module


def conditioner():
    ports = [("clk", "I"), ("sample_valid", "I"), ("sample_ready", "O")]
    for slot in range(4):
        ports += [(f"slot{slot}_valid", "O"), (f"slot{slot}_ready", "I")]
    module = Module("cda_conditioner", ports)
    module.buffer(CLOCK_BUFFER, "clock_root", "clk", "clock_leaf")
    module.buffer(BUFFER, "sample_input", "sample_valid", "sample_d")
    for slot in range(4):
        module.flop(f"slot{slot}_register", "clock_leaf", "sample_d", f"slot{slot}_valid")
        module.buffer(BUFFER, f"ready{slot}_input", f"slot{slot}_ready", f"ready{slot}_d")
        module.flop(f"ready{slot}_register", "clock_leaf", f"ready{slot}_d",
                    "sample_ready" if slot == 0 else f"ready{slot}_q")
    return module


def top(case):
    module = Module("cda_top", [("clk", "I")])
    delay = case.get("top_root", 0)
    if delay:
        module.chain("root_delay", "clk", "clock_source", delay)
    module.buffer(CLOCK_BUFFER, "clock_root", "clock_source" if delay else "clk", "clock_trunk")
    partitions = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_conditioner"]
    for name in partitions + ["top"]:
        module.buffer(CLOCK_BUFFER, f"tap_{name}", "clock_trunk", f"{name}_clock")

    # Top flops feed the conditioner's samples and the lanes' ready, and take the lanes' results
    module.flop("sample_register", "top_clock", "sample_ready", "sample_valid")
    module.cell("cda_conditioner", "u_conditioner", {
        "clk": ("u_conditioner_clock", "I"), "sample_valid": ("sample_valid", "I"),
        "sample_ready": ("sample_ready", "O"),
        **{f"slot{slot}_valid": (f"slot{slot}_valid", "O") for slot in range(4)},
        **{f"slot{slot}_ready": (f"slot{slot}_ready", "I") for slot in range(4)},
    })
    for index in range(4):
        module.flop(f"result_register{index}", "top_clock", f"fit_valid{index}", f"fit_ready{index}")
        module.cell("cda_lane", f"u_lane{index}", {
            "clk": (f"u_lane{index}_clock", "I"), "slot_valid": (f"slot{index}_valid", "I"),
            "slot_ready": (f"slot{index}_ready", "O"), "fit_valid": (f"fit_valid{index}", "O"),
            "fit_ready": (f"fit_ready{index}", "I"),
        })
    return module


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit(f"usage: make_flat.py {{{','.join(CASES)}}} OUT_DIR")
    case = CASES[sys.argv[1]]
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for module in (top(case), lane(case), conditioner()):
        (out / f"{module.name}.v").write_text(module.verilog())
        (out / f"{module.name}.spef").write_text(module.spef())
    (out / "flat.sdc").write_text(
        "create_clock -name clk -period 941 [get_ports clk]\n"
        "set_clock_uncertainty -setup 28 [get_clocks clk]\n"
        "set_clock_uncertainty -hold 8 [get_clocks clk]\n"
        "set_timing_derate -early 0.95\n"
        "set_timing_derate -late 1.05\n")
    print(f"make_flat: {sys.argv[1]} in {out}, {case or 'no added delay'}")


if __name__ == "__main__":
    main()
