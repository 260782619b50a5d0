#!/usr/bin/env python3
# ===========================================================================
# sample_netlist.py : small stitched netlists for the shift check
# ===========================================================================

import argparse
import os

# Chains of the sample partition, in shift order. Each stage names its clock
# (clk or the gated clock) and whether an inverter follows it on the scan path.
SLICE_CHAINS = [
    [("clk", False), ("clk", False), ("gclk", True), ("clk", False), ("gclk", False)],
    [("gclk", False), ("clk", False), ("clk", True), ("gclk", False)],
]

# Chains of the sample top: own flops before and after a partition chain, one
# partition chain passed straight through, and an APB chain with a lockup latch.
TOP_OWN_BEFORE = 2
TOP_OWN_AFTER = 1
TOP_PCLK = 3


class Netlist:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.wires = []
        self.cells = []
        self.count = 0

    def wire(self, prefix):
        self.count += 1
        name = "%s_%d" % (prefix, self.count)
        self.wires.append(name)
        return name

    def cell(self, master, name, pins):
        text = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins)
        self.cells.append("  %s %s (%s);" % (master, name, text))

    def text(self):
        names = [port.split()[-1] for port in self.ports]
        lines = ["module %s (%s);" % (self.name, ", ".join(names))]
        lines += ["  %s;" % port for port in self.ports]
        lines += ["  wire %s;" % wire for wire in self.wires]
        lines += self.cells
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def scan_flop(netlist, name, clock, scan_in, data, scan_enable):
    output = netlist.wire("q")
    netlist.cell("SDFHx1_ASAP7_75t_R", name, [
        ("CLK", clock), ("D", data), ("SE", scan_enable), ("SI", scan_in), ("QN", output)])
    return output


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

def sample_slice(fault):
    netlist = Netlist("taa_slice", [
        "input clk", "input rst", "input data_in", "output data_out", "input test_mode",
        "input test_scan_en", "input [1:0] test_scan_in", "output [1:0] test_scan_out"])

    # Functional data: reset through a NOR, so every flop has some D logic
    data = netlist.wire("d")
    netlist.cell("NOR2xp33_ASAP7_75t_R", "u_reset_gate", [("A", "data_in"), ("B", "rst"), ("Y", data)])

    # Clock gate enabled by the first flop of chain 0
    enable = netlist.wire("enable")
    netlist.cell("ICGx1_ASAP7_75t_R", "u_gate", [
        ("CLK", "clk"), ("ENA", enable), ("SE", "test_scan_en"), ("GCLK", "gclk")])
    netlist.wires.append("gclk")

    chains = []
    for number, stages in enumerate(SLICE_CHAINS):
        scan = netlist.wire("si")
        netlist.cell("BUFx2_ASAP7_75t_R", "u_scan_in_buf%d" % number,
                     [("A", "test_scan_in[%d]" % number), ("Y", scan)])
        names = []
        for position, (clock, inverter) in enumerate(stages):
            name = "u_core/chain%d_reg_%d" % (number, position)
            source = scan
            if fault == "broken" and number == 1 and position == 2:
                source = "1'b0"
            scan = scan_flop(netlist, "\\" + name + " ", clock, source, data, "test_scan_en")
            if number == 0 and position == 0:
                netlist.cell("BUFx2_ASAP7_75t_R", "u_enable_buf", [("A", scan), ("Y", enable)])
            if inverter:
                flipped = netlist.wire("n")
                netlist.cell("INVx1_ASAP7_75t_R", "u_scan_inv%d_%d" % (number, position),
                             [("A", scan), ("Y", flipped)])
                scan = flipped
            names.append(name)
        netlist.cell("BUFx2_ASAP7_75t_R", "u_scan_out_buf%d" % number,
                     [("A", scan), ("Y", "test_scan_out[%d]" % number)])
        chains.append(names)

    netlist.cell("BUFx2_ASAP7_75t_R", "u_data_out", [("A", data), ("Y", "data_out")])
    return netlist, chains


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

def sample_top(slice_chains):
    netlist = Netlist("taa_top", [
        "input clk", "input rst_n", "input pclk", "input presetn", "input test_mode",
        "input test_scan_en", "input [2:0] test_scan_in", "output [2:0] test_scan_out"])
    chains = []

    # Reset synchronizer, not scanned
    synced = netlist.wire("rst_sync")
    netlist.cell("DFFASRHQNx1_ASAP7_75t_R", "u_reset_sync", [
        ("CLK", "clk"), ("D", "rst_n"), ("RESETN", "rst_n"), ("SETN", "1'b1"), ("QN", synced)])
    data = netlist.wire("d")
    netlist.cell("INVx1_ASAP7_75t_R", "u_data_inv", [("A", synced), ("Y", data)])

    # Chain 0: own flops around the partition's chain 0
    scan = "test_scan_in[0]"
    names = []
    for position in range(TOP_OWN_BEFORE):
        name = "u_top/before_reg_%d" % position
        scan = scan_flop(netlist, "\\" + name + " ", "clk", scan, data, "test_scan_en")
        names.append(name)
    slice_in = scan
    names += ["u_slice0/" + flop for flop in slice_chains[0]]
    slice_out0 = netlist.wire("slice_so")
    slice_out1 = netlist.wire("slice_so")
    scan = slice_out0
    for position in range(TOP_OWN_AFTER):
        name = "u_top/after_reg_%d" % position
        scan = scan_flop(netlist, "\\" + name + " ", "clk", scan, data, "test_scan_en")
        names.append(name)
    netlist.cell("BUFx2_ASAP7_75t_R", "u_scan_out_buf0", [("A", scan), ("Y", "test_scan_out[0]")])
    chains.append(names)

    # Chain 1: the partition's chain 1 alone
    netlist.cell("BUFx2_ASAP7_75t_R", "u_scan_out_buf1", [("A", slice_out1), ("Y", "test_scan_out[1]")])
    chains.append(["u_slice0/" + flop for flop in slice_chains[1]])

    slice_reset = netlist.wire("slice_rst")
    netlist.cell("INVx1_ASAP7_75t_R", "u_slice_rst", [("A", synced), ("Y", slice_reset)])
    netlist.cell("taa_slice", "u_slice0", [
        ("clk", "clk"), ("rst", slice_reset), ("data_in", data), ("data_out", ""),
        ("test_mode", "test_mode"), ("test_scan_en", "test_scan_en"),
        ("test_scan_in", "{test_scan_in[1], %s}" % slice_in),
        ("test_scan_out", "{%s, %s}" % (slice_out1, slice_out0))])

    # Chain 2: APB flops, then a lockup latch before the last flop on clk
    scan = "test_scan_in[2]"
    names = []
    for position in range(TOP_PCLK):
        name = "u_apb/reg_%d" % position
        scan = scan_flop(netlist, "\\" + name + " ", "pclk", scan, data, "test_scan_en")
        names.append(name)
    held = netlist.wire("lockup")
    netlist.cell("DLLx1_ASAP7_75t_R", "u_lockup", [("CLK", "pclk"), ("D", scan), ("Q", held)])
    name = "u_top/core_reg"
    scan = scan_flop(netlist, "\\" + name + " ", "clk", held, data, "test_scan_en")
    names.append(name)
    netlist.cell("BUFx2_ASAP7_75t_R", "u_scan_out_buf2", [("A", scan), ("Y", "test_scan_out[2]")])
    chains.append(names)
    return netlist, chains


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_level(folder, netlist, chains, width, fault=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "final.v"), "w") as handle:
        handle.write(netlist.text())
    with open(os.path.join(folder, "scan_chains.tsv"), "w") as handle:
        for index, flops in enumerate(chains):
            if fault == "length" and index == width - 1:
                flops = flops[:-1]
            handle.write("%d\ttest_scan_in[%d]\ttest_scan_out[%d]\t%d\t%s\n" % (
                index, index, index, len(flops), " ".join(flops)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    parser.add_argument("--fault", choices=["broken", "length"])
    options = parser.parse_args()

    slice_netlist, slice_chains = sample_slice(options.fault)
    top_netlist, top_chains = sample_top(slice_chains)
    write_level(os.path.join(options.root, "taa_slice"), slice_netlist, slice_chains, 2, options.fault)
    write_level(os.path.join(options.root, "taa_top"), top_netlist, top_chains, 3, options.fault)


if __name__ == "__main__":
    main()
