import argparse
import gzip
import re
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Fill, decap and tap cells carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_(R|L|SL)$")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


class CannotRun(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# MASTERS OF A PLACED OR ROUTED DEF
def def_masters(path):
    design = None
    declared = None
    masters = []
    inside = False
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise CannotRun(f"{path}: unparsed component line: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        raise CannotRun(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {len(masters)}")
    return design, masters


# MASTERS OF A NETLIST
# Only the module that instantiates standard cells is counted, so a netlist must hold one level.
def netlist_masters(path):
    modules = []
    masters = []
    with open_text(path) as file:
        for line in file:
            found = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if found:
                modules.append(found.group(1))
                continue
            found = VERILOG_INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(found.group(1))
    if not modules:
        raise CannotRun(f"{path} holds no module")
    levels = [name for name in modules if name.startswith("mpm")]
    return (levels[-1] if levels else modules[-1]), masters


def measure(path):
    if re.search(r"\.def(\.gz)?$", path):
        design, masters = def_masters(path)
    elif re.search(r"\.v(\.gz)?$", path):
        design, masters = netlist_masters(path)
    else:
        raise CannotRun(f"{path} is neither a DEF (.def) nor a netlist (.v)")
    cells = 0
    slvt = 0
    physical = 0
    for master in masters:
        if not STANDARD_CELL.match(master):
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise CannotRun(f"{path} holds no standard cells")
    return design, cells, slvt, physical, len(masters)


# MAIN
# Each file is one level's layout or netlist, judged alone. A miss exits with 1, a check that can't run with 2.
parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
parser.add_argument("files", nargs="+")
options = parser.parse_args()

misses = 0
try:
    for path in options.files:
        design, cells, slvt, physical, instances = measure(path)
        share = 100.0 * slvt / cells
        print(f"{design}: {slvt} of {cells} standard cells are SLVT, {share:.1f}% (limit {options.limit:.0f}%)")
        print(f"  {path}: {instances} instances, {physical} fill, decap and tap cells left out")
        if share > options.limit:
            print(f"MISS: {design} has {share:.1f}% SLVT cells, over {options.limit:.0f}%")
            misses += 1
except CannotRun as error:
    print(f"ERROR: the SLVT check could not run: {error}")
    sys.exit(2)

if misses:
    print(f"SLVT CHECK FAILED: {misses} misses")
    sys.exit(1)
print("SLVT CHECK PASSED")
