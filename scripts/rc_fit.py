#!/usr/bin/env python3
# usage: rc_fit.py ODB SPEF [--run NAME] [--check-odb ODB --check-spef SPEF] [--out flow/rc.tcl]
#   reads a routed odb and its sign-off SPEF and writes flow/rc.tcl
import argparse
import os
import subprocess
import sys

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
cache = os.path.join(root, "build", "rc")
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
cuts = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
platform_rc = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "setRC.tcl")


# wire dump, run under openroad -python
def dump_wires(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    columns = layers + ["TopMetal2"]
    cut_columns = cuts + ["TopVia2"]
    cut_above = dict(zip(columns, cut_columns))

    def cut_of(shape):
        via = shape.getTechVia()
        if via is None:
            via = shape.getVia()
        bottom = via.getBottomLayer().getName()
        count = sum(1 for box in via.getBoxes() if box.getTechLayer() is not None
                    and box.getTechLayer().getType() == "CUT")
        return cut_above[bottom], max(count, 1)

    with open(out_path, "w") as out:
        out.write("\t".join(["net", "type", "driver", "master"] + columns
                            + ["n_" + c for c in cut_columns] + ["r_" + c for c in cut_columns]) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            length = dict.fromkeys(columns, 0)
            vias = dict.fromkeys(cut_columns, 0)
            share = dict.fromkeys(cut_columns, 0.0)
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                x, y = path.point.x(), path.point.y()
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        cut, count = cut_of(shape.shape)
                        vias[cut] += 1
                        share[cut] += 1.0 / count
                    else:
                        length[shape.layer.getName()] += abs(shape.point.x() - x) + abs(shape.point.y() - y)
                    x, y = shape.point.x(), shape.point.y()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            driver = drivers[0].getInst() if drivers else None
            out.write("\t".join([net.getName(), net.getSigType(),
                                 driver.getName() if driver else "-",
                                 driver.getMaster().getName() if driver else "-"]
                                + ["%.3f" % (length[c] / dbu) for c in columns]
                                + [str(vias[c]) for c in cut_columns]
                                + ["%.3f" % share[c] for c in cut_columns]) + "\n")


def read_wires(path):
    nets = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            nets[row["net"].replace("\\", "")] = row
    return nets


# spef totals: D_NET cap (ground plus coupling) in pF and summed resistance in ohm
def spef_unit(text, scales):
    value, unit = text.split()
    return float(value) * scales[unit.upper()]


def read_spef(path):
    names = {}
    totals = {}
    cap_unit = 1.0
    res_unit = 1.0
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                cap_unit = spef_unit(line[7:], {"PF": 1.0, "FF": 1e-3})
            elif line.startswith("*R_UNIT"):
                res_unit = spef_unit(line[7:], {"OHM": 1.0, "KOHM": 1e3})
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map" and line[1].isdigit():
                    key, name = line.split()[:2]
                    names[key] = name
                elif section != "map":
                    section = None
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3]) * res_unit
    return totals


def dump(odb_path, tag):
    os.makedirs(cache, exist_ok=True)
    out = os.path.join(cache, "wires_%s.tsv" % tag)
    if not os.path.exists(out) or os.path.getmtime(out) < os.path.getmtime(odb_path):
        log = os.path.join(cache, "wires_%s.log" % tag)
        with open(log, "w") as channel:
            subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
                            os.path.abspath(__file__), "--dump", odb_path, out + ".part"],
                           stdout=channel, stderr=subprocess.STDOUT, check=True)
        os.replace(out + ".part", out)
    return read_wires(out)


def nnls(matrix, target):
    import itertools
    import numpy as np

    columns = matrix.shape[1]
    best = None
    for size in range(columns, 0, -1):
        for free in itertools.combinations(range(columns), size):
            solution, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
            if (solution < 0).any():
                continue
            full = np.zeros(columns)
            full[list(free)] = solution
            error = float(np.sum((matrix @ full - target) ** 2))
            if best is None or error < best[0]:
                best = (error, full)
    return best[1]


def table(wires, totals):
    import numpy as np

    names = [name for name, row in wires.items()
             if name in totals and sum(float(row[l]) for l in layers) > 0]
    length = np.array([[float(wires[n][l]) for l in layers] for n in names])
    vias = np.array([[float(wires[n]["r_" + c]) for c in cuts] for n in names])
    cap = np.array([totals[n][0] for n in names])
    res = np.array([totals[n][1] for n in names])
    clock = np.array([wires[n]["type"] == "CLOCK" for n in names])
    return names, length, vias, cap, res, clock


def platform_values():
    layer_values = {}
    via_values = {}
    with open(platform_rc) as channel:
        for line in channel:
            words = line.split()
            if words[:1] != ["set_layer_rc"]:
                continue
            resistance = float(words[words.index("-resistance") + 1])
            if "-via" in words:
                via_values[words[words.index("-via") + 1]] = resistance
            else:
                layer_values[words[words.index("-layer") + 1]] = (
                    resistance, float(words[words.index("-capacitance") + 1]))
    return layer_values, via_values


def main():
    import numpy as np

    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("spef")
    parser.add_argument("--run", default="")
    parser.add_argument("--check-odb")
    parser.add_argument("--check-spef")
    parser.add_argument("--check-run", default="")
    parser.add_argument("--out", default=os.path.join(root, "flow", "rc.tcl"))
    args = parser.parse_args()

    run = args.run or os.path.basename(os.path.dirname(args.odb))
    wires = dump(args.odb, run)
    totals = read_spef(args.spef)
    names, length, vias, cap, res, clock = table(wires, totals)
    missing = [n for n, row in wires.items() if n not in totals
               and sum(float(row[l]) for l in layers) > 0]
    print("run %s: %d routed nets matched in the SPEF, %d routed nets missing from it"
          % (run, len(names), len(missing)))
    if len(missing) > 0.01 * len(wires):
        sys.exit("rc_fit: SPEF net names do not match the odb (%s ...)" % " ".join(missing[:5]))

    # per-layer fit, caps in pF/um and resistances in ohm/um and ohm per via
    cap_per_um = nnls(length, cap)
    res_fit = nnls(np.hstack([length, vias]), res)
    res_per_um = res_fit[:len(layers)]
    via_res = res_fit[len(layers):]

    # A layer with under 1000 um of routing (Metal1 here) keeps the platform
    # values, because the fit leaves it at zero. So does a via with fewer
    # than 100 cuts.
    platform, platform_vias = platform_values()
    kept = []
    for index, layer in enumerate(layers):
        if length[:, index].sum() < 1000 and layer in platform:
            res_per_um[index] = platform[layer][0] * 1e3
            cap_per_um[index] = platform[layer][1]
            kept.append(layer)
    for index, cut in enumerate(cuts):
        if vias[:, index].sum() < 100:
            via_res[index] = platform_vias[cut] * 1e3

    def report(label, names, length, vias, cap, res):
        model_cap = length @ cap_per_um
        model_res = length @ res_per_um + vias @ via_res
        long = length.sum(axis=1) > 300
        cap_ratio = model_cap[long] / cap[long]
        res_ratio = model_res[long] / res[long]
        print("%s: %d nets, %d over 300 um; fit/extracted cap %.3f +- %.3f, res %.3f +- %.3f"
              % (label, len(names), long.sum(), cap_ratio.mean(), cap_ratio.std(),
                 res_ratio.mean(), res_ratio.std()))

    report("fit on run %s" % run, names, length, vias, cap, res)
    if args.check_odb:
        check_run = args.check_run or os.path.basename(os.path.dirname(args.check_odb))
        check = table(dump(args.check_odb, check_run), read_spef(args.check_spef))
        report("check on run %s" % check_run, *check[:5])

    # lumped values, weighted by the routed length of each layer
    lumped = {}
    for kind, select in (("signal", ~clock), ("clock", clock)):
        used = length[select].sum(axis=0)
        lumped[kind] = (float(used @ res_per_um / used.sum()), float(used @ cap_per_um / used.sum()))
        shares = ", ".join("%s %.1f%%" % (l, 100 * u / used.sum()) for l, u in zip(layers, used))
        print("%s nets: %d, %.0f um, %s" % (kind, select.sum(), used.sum(), shares))

    print("%-10s %12s %12s %12s %12s" % ("layer", "R kohm/um", "platform", "C pF/um", "platform"))
    for index, layer in enumerate(layers):
        old = platform.get(layer, (float("nan"), float("nan")))
        print("%-10s %12.4e %12.4e %12.4e %12.4e" % (layer, res_per_um[index] / 1e3, old[0],
                                                     cap_per_um[index], old[1]))
    for index, cut in enumerate(cuts):
        print("%-10s %12.4e %12.4e kohm per cut, %d cuts"
              % (cut, via_res[index] / 1e3, platform_vias[cut], vias[:, index].sum()))

    source = ", ".join(os.path.relpath(os.path.abspath(path), root)
                       for path in (args.odb, args.spef))
    lines = ["# generated by scripts/rc_fit.py from run %s (%s)" % (run, source)]
    for layer in kept:
        lines.append("# %s has under 1000 um of routing in run %s, so it keeps the platform's values, "
                     "whose capacitance is a placeholder" % (layer, run))
    for index, layer in enumerate(layers):
        lines.append("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E"
                     % (layer, res_per_um[index] / 1e3, max(cap_per_um[index], 1e-10)))
    for kind in ("signal", "clock"):
        lines.append("set_wire_rc -%s -resistance %.5E -capacitance %.5E"
                     % (kind, lumped[kind][0] / 1e3, lumped[kind][1]))
    lines.append("")
    for index, cut in enumerate(cuts):
        lines.append("set_layer_rc -via %s -resistance %.4E" % (cut, via_res[index] / 1e3))
    lines.append("set_layer_rc -via TopVia2 -resistance %.4E" % platform_vias["TopVia2"])
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("wrote %s" % args.out)


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump_wires(sys.argv[2], sys.argv[3])
    else:
        main()
