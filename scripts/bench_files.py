#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from scan_shift import INSTANCE, KEYWORDS, ScanError, model_files, modules, read, top_module, write_wrappers

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST = re.compile(r"\+test=(\S+)")


def selected_runs(plusargs, tests):
    if not tests:
        return list(plusargs)
    runs = [entry for entry in plusargs if TEST.search(entry) and TEST.search(entry).group(1) in tests]
    found = {TEST.search(entry).group(1) for entry in runs}
    missing = [test for test in tests if test not in found]
    if missing:
        raise ScanError(f"the design file has no run of {', '.join(missing)}")
    return runs


# Kit models of the netlist's cells, the LVT and SLVT wrappers, the macro models and the netlist
def netlist_files(netlist, cells, models, out):
    netlist_modules = modules(read(netlist))
    if not netlist_modules:
        raise ScanError(f"{netlist} holds no module")
    top = top_module(netlist_modules)
    masters = set()
    for module in netlist_modules.values():
        masters.update(match.group(1) for match in INSTANCE.finditer(module["body"])
                       if match.group(1) not in KEYWORDS)
    files, wrappers = model_files(netlist_modules, masters, cells, models)
    wrapper_file = os.path.join(out, "cell_flavors.v")
    write_wrappers(wrapper_file, wrappers)
    print(f"netlist: {top}, {len(masters)} cell types, {len(wrappers)} through their RVT model")
    return files + [wrapper_file, netlist]


def main():
    parser = argparse.ArgumentParser(
        description="File list, runs and period of a design file's testbench, on its RTL or on a netlist")
    parser.add_argument("design", help="design file (design.json, eco/design.json, fast/design.json)")
    parser.add_argument("--out", required=True, help="folder for files.f, runs.txt and period.txt")
    parser.add_argument("--netlist", help="flat gate-level netlist that takes the RTL's place")
    parser.add_argument("--cells", help="folder of the kit's standard cell models, read where they lie")
    parser.add_argument("--models", help="folder of the macro models (default: the bench's models folder)")
    parser.add_argument("--extra", nargs="*", default=[], help="further sources, such as a second top")
    parser.add_argument("--tests", nargs="*", default=[], help="runs to keep by their +test name (default: all)")
    arguments = parser.parse_args()

    try:
        design = json.loads(read(os.path.join(ROOT, arguments.design)))
        bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
        models = arguments.models or os.path.join(os.path.dirname(bench[0]), "models")
        os.makedirs(arguments.out, exist_ok=True)

        if arguments.netlist:
            if not arguments.cells:
                raise ScanError("a netlist needs --cells")
            sources = netlist_files(arguments.netlist, arguments.cells, models, arguments.out)
        else:
            sources = sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".v"))
            sources += [os.path.join(ROOT, path) for path in design["files"]]
        sources += bench + arguments.extra
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise ScanError(f"missing sources: {', '.join(missing)}")

        runs = selected_runs(design["bench"]["plusargs"], arguments.tests)
        period = design["clocks"][0]["period_ns"]
    except (KeyError, IndexError, ValueError, OSError) as error:
        print(f"bench files: cannot read {arguments.design}: {error!r}", file=sys.stderr)
        return 1
    except ScanError as error:
        print(f"bench files: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        stream.write("".join(os.path.abspath(path) + "\n" for path in sources))
    with open(os.path.join(arguments.out, "runs.txt"), "w") as stream:
        stream.write("".join(run + "\n" for run in runs))
    with open(os.path.join(arguments.out, "period.txt"), "w") as stream:
        stream.write(f"{period}\n")
    print(f"bench: {len(sources)} files, {len(runs)} runs at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
