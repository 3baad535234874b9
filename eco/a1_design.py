#!/usr/bin/env python3
import json
import sys


def main(arguments):
    if len(arguments) != 4:
        print("usage: a1_design.py DESIGN.json A1_FOLDER OUT.json", file=sys.stderr)
        return 2
    source, folder, target = arguments[1:]
    with open(source) as handle:
        design = json.load(handle)

    # The patched copy holds the sources, the bench and the case files; the flow stays A0's.
    design["files"] = ["%s/%s" % (folder, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = ["%s/%s" % (folder, name) for name in bench["files"]]
    bench["data"] = ["%s/tests/cases" % folder]
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (plusargs, folder) for plusargs in bench["plusargs"]]
    design["spec"] = "%s/%s" % (folder, design["spec"])
    design["model"] = "%s/%s" % (folder, design["model"])

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
