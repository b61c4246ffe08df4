#!/usr/bin/env python3
"""Write a compact top's DEF for the floorplan check with the given scan flops on its two clk chains."""
import argparse
import sys

FLOP = "SDFHx1_ASAP7_75t_R"
DIE = (240192, 192240)


def pin(name, direction, x):
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER M5 ( -12 -96 ) ( 12 96 )\n        + FIXED ( {x} 96 ) N ;\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", nargs=2, type=int, default=[702, 699], metavar=("CHAIN16", "CHAIN17"))
    args = parser.parse_args()
    chains = {16: ("clk", args.flops[0]), 17: ("clk", args.flops[1]), 18: ("axi_clk", 3)}
    flops = {chain: [f"u_chain{chain}_flop{index}" for index in range(count)] for chain, (clock, count) in chains.items()}
    pins = [pin("clk", "INPUT", 120012), pin("axi_clk", "INPUT", 120108)]
    for chain in chains:
        pins.append(pin(f"scan_in[{chain}]", "INPUT", 110012 + 96 * chain))
        pins.append(pin(f"scan_out[{chain}]", "OUTPUT", 130012 + 96 * chain))
    nets = []
    for chain, names in flops.items():
        drivers = [f"( PIN scan_in[{chain}] )"] + [f"( {name} QN )" for name in names]
        loads = [f"( {name} SI )" for name in names] + [f"( PIN scan_out[{chain}] )"]
        links = [f"scan_in[{chain}]"] + [f"chain{chain}_link{index}" for index in range(1, len(names))] + [f"scan_out[{chain}]"]
        for net, driver, load in zip(links, drivers, loads):
            nets.append(f"    - {net} {driver} {load} ;\n")
    for clock in ("clk", "axi_clk"):
        sinks = " ".join(f"( {name} CLK )" for chain, names in flops.items() if chains[chain][0] == clock for name in names)
        nets.append(f"    - {clock} ( PIN {clock} ) {sinks} ;\n")
    components = [f"    - {name} {FLOP} ;\n" for names in flops.values() for name in names]

    out = sys.stdout
    out.write(f"# Case input of the floorplan check: a compact top with {args.flops[0]} and {args.flops[1]} flops on its clk chains.\n")
    out.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN minke_fde ;\nUNITS DISTANCE MICRONS 1000 ;\n'
              f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n")
    out.write(f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n")
    out.write(f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\n")
    out.write(f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
