import os
import sys

SUPPLY = 1.08
RAILS = {"VDD": (SUPPLY, 6), "VDD_SW": (SUPPLY, 4), "VSS": (0.0, 6)}
LOAD_AMPS = 0.01
KIT = {"Metal1": 0.135, "Via1": 20.0, "Metal2": 0.103, "Via2": 20.0, "Metal3": 0.103, "Via3": 20.0, "Metal4": 0.103,
       "Via4": 20.0, "Metal5": 0.103, "TopVia1": 4.0, "TopMetal1": 0.021, "TopVia2": 2.2, "TopMetal2": 0.0145}

# One cell drawing 10 mA at the end of a chain from the first tap: TopVia2, TopMetal1, TopVia1,
# a Metal5 strap, the via stack and a rail. Each entry is a node (layer, x um) and the drop of
# the step that reaches it in mV. The other taps feed nothing.
GOOD = [("TopMetal1", 5, 0.5), ("Metal5", 5, 0.5), ("Metal5", 1005, 8.0), ("Metal4", 1005, 0.2),
        ("Metal3", 1005, 0.2), ("Metal2", 1005, 0.2), ("Metal1", 1005, 0.2), ("Metal1", 1015, 0.2)]
CASES = {
    "good": GOOD,
    "metal5_over": [(layer, x, 16.0 if (layer, x) == ("Metal5", 1005) else drop) for layer, x, drop in GOOD],
    "no_metal5": [("TopMetal1", 5, 0.5), ("TopMetal1", 1005, 8.5), ("Metal4", 1005, 0.2), ("Metal3", 1005, 0.2),
                  ("Metal2", 1005, 0.2), ("Metal1", 1005, 0.2), ("Metal1", 1015, 0.2)],
}


def describe(kind, layer, x, y, name=None):
    return f"{kind}: ({x:.4f}, {y:.4f}) on {layer}" + (f": {name}" if name else "")


def write_rail(folder, net, supply, taps, chain):
    os.makedirs(os.path.join(folder, net), exist_ok=True)
    nodes = []
    volts = []
    connections = []
    sign = -1 if supply else 1

    for tap in range(taps):
        nodes.append(describe("Node", "TopMetal2", 5, 100 * (tap + 1)))
        volts.append(supply)
    drop = 0.0
    previous = nodes[0]
    for layer, x, step in chain:
        drop += step / 1e3
        nodes.append(describe("Node", layer, x, 100))
        volts.append(supply + sign * drop)
        connections.append(f"{previous} -> {nodes[-1]}: {LOAD_AMPS / (step / 1e3):.15e}")
        previous = nodes[-1]
    pin = describe("ITerm Node", "Metal1", 1015, 100, f"cell/{net}")
    nodes.append(pin)
    volts.append(supply + sign * drop)
    connections.append(f"{previous} -> {pin}: 1.000000000000000e+03")
    for tap in range(taps):
        nodes.append(describe("Source Node", "TopMetal2", 5, 100 * (tap + 1)))
        volts.append(-LOAD_AMPS if tap == 0 else 0.0)

    with open(os.path.join(folder, net, "psm_nodes.txt"), "w") as stream:
        stream.writelines(f"{index}: {text}\n" for index, text in enumerate(nodes))
    with open(os.path.join(folder, net, "psm_V.txt"), "w") as stream:
        stream.writelines(f"V[{index}] = {value:.15e}\n" for index, value in enumerate(volts))
    with open(os.path.join(folder, net, "psm_cond.txt"), "w") as stream:
        stream.writelines(line + "\n" for line in connections)
    with open(os.path.join(folder, f"{net}.voltage.csv"), "w") as stream:
        stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        stream.write(f"cell,{net},Metal1,1015.0000,100.0000,{supply + sign * drop:.6f}\n")
    return drop


folder = sys.argv[1]
for case, chain in CASES.items():
    out = os.path.join(folder, case)
    os.makedirs(out, exist_ok=True)
    log = [f"resistance: {layer:9s} database {ohms:.4f}, kit {ohms:.4f}" for layer, ohms in KIT.items()]
    log += ["Layer resistance:"] + [f"  {layer}: {ohms:g} Ohm per {'cut' if 'Via' in layer else 'square'}"
                                    for layer, ohms in KIT.items()]
    for net, (supply, taps) in RAILS.items():
        drop = write_rail(out, net, supply, taps, chain)
        log += ["########## IR report #################", f"Net              : {net}",
                f"Total power      : {LOAD_AMPS * SUPPLY:.2e} W", f"Worstcase IR drop: {drop:.2e} V"]
    with open(os.path.join(out, "ir_segments.log"), "w") as stream:
        stream.writelines(line + "\n" for line in log)
    with open(os.path.join(out, "load.tsv"), "w") as stream:
        stream.write("scale\tinstances\ttotal_w\tmacro_w\tpowers\tdatabase\n")
        stream.write(f"1.25\t1\t{LOAD_AMPS * SUPPLY}\t0.0\tnone\t{case}\n")
    print(case, f"{1e3 * drop:.2f} mV at the pin")
