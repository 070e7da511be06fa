#!/usr/bin/env python3
"""Lists every clocked register and store of the design from Verilator's JSON tree and gives each a
fault class by the rules of tb/fault/classes.txt. Writes the campaign's target table and the
Verilator configuration that makes the targets public."""
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tree", required=True, help="Vhmd_top.tree.json of verilator --json-only")
parser.add_argument("--rules", required=True)
parser.add_argument("--top", default="hmd_top")
parser.add_argument("--table", required=True, help="target table written for the campaign")
parser.add_argument("--vlt", required=True, help="Verilator configuration written for the build")
parser.add_argument("--access", choices=["rd", "rw"], default="rd",
                    help="public access of the targets: rd leaves them out of the input evaluation of every clock, "
                         "and the campaign settles the model after each upset")
parser.add_argument("--listed", action="append", default=[],
                    help="groups (globs) that are listed in the table but neither public nor injected")
parser.add_argument("--require", action="store_true",
                    help="fail when a required place of a built unit has no target, or state that a complete "
                         "line names is left to no group")
args = parser.parse_args()

tree = json.load(open(args.tree))

# NODE INDEX
nodes = {}


def index(node):
    if isinstance(node, dict):
        if "addr" in node:
            nodes[node["addr"]] = node
        for value in node.values():
            index(value)
    elif isinstance(node, list):
        for value in node:
            index(value)


index(tree)


def unpacked(dtype_addr):
    seen = 0
    node = nodes.get(dtype_addr)
    while node and seen < 20:
        seen += 1
        if node["type"] == "UNPACKARRAYDTYPE":
            return True
        if node["type"] in ("REFDTYPE", "TYPEDEF") and node.get("refDTypep", "UNLINKED") != "UNLINKED":
            node = nodes.get(node["refDTypep"])
            continue
        if node["type"] == "TYPEDEF":
            node = nodes.get(node.get("dtypep"))
            continue
        return False
    return False


# MODULES
class Module:
    def __init__(self, node):
        self.name = node.get("origName", node["name"])
        self.vars = {}       # local path -> VAR node
        self.ports = {}      # name -> direction
        self.cells = []      # (local path, module addr, pins {port: expression})
        self.state = {}      # local path -> clock name as seen in this module
        self.cell_pins = []  # per cell: (port VAR addr, pin expression)
        self.flow = []       # (written VAR addr, VAR addrs whose values it takes)


modules = {}
for node in tree["modulesp"]:
    modules[node["addr"]] = Module(node)


def base_ref(expr):
    """Variables written by an assignment's left side."""
    if not isinstance(expr, dict):
        return []
    if expr["type"] == "VARREF":
        return [expr]
    keys = ("lhsp", "rhsp") if expr["type"] == "CONCAT" else ("fromp",)
    out = []
    for key in keys:
        for child in expr.get(key, []):
            out += base_ref(child)
    return out


def clock_of(always):
    """The edge of a clocked block that is not its asynchronous reset."""
    edges = []
    for tree_node in always.get("sentreep", []):
        for item in tree_node.get("sensesp", []):
            if item.get("edgeType") in ("POS", "NEG", "BOTH"):
                for sense in item.get("sensp", []):
                    edges += [ref["name"] for ref in base_ref(sense)]
    clocks = [e for e in edges if not any(word in e.lower() for word in ("rst", "reset", "clr", "lock"))]
    return (clocks or edges or [None])[0]


def writes(stmt, out):
    if isinstance(stmt, dict):
        if stmt["type"] in ("ASSIGNDLY", "ASSIGN"):
            for lhs in stmt.get("lhsp", []):
                for ref in base_ref(lhs):
                    out.append(ref)
        for key, value in stmt.items():
            if key in ("lhsp", "sentreep"):
                continue
            writes(value, out)
    elif isinstance(stmt, list):
        for s in stmt:
            writes(s, out)


def walk_items(module, items, prefix, var_paths):
    for item in items:
        kind = item["type"]
        if kind == "VAR":
            path = prefix + item["name"]
            module.vars[path] = item
            var_paths[item["addr"]] = path
            if item.get("varType") == "PORT" or item.get("direction") not in (None, "NONE"):
                module.ports[item["name"]] = item.get("direction")
        elif kind == "GENBLOCK":
            if item.get("itemsp"):
                walk_items(module, item["itemsp"], prefix + item["name"] + ".", var_paths)
        elif kind == "CELL":
            pins = {}
            for pin in item.get("pinsp", []):
                expr = pin.get("exprp", [])
                ref = expr[0] if expr and expr[0]["type"] == "VARREF" else None
                pins[pin.get("name")] = ref["varp"] if ref else None
            module.cells.append((prefix + item["name"], item["modp"], pins))
            module.cell_pins.append([(pin.get("modVarp"), pin.get("exprp", [])) for pin in item.get("pinsp", [])])


for node in tree["modulesp"]:
    module = modules[node["addr"]]
    module.var_paths = {}
    walk_items(module, node.get("stmtsp", []), "", module.var_paths)
    # clocked writes
    def always_blocks(items):
        for item in items:
            if item["type"] == "ALWAYS":
                yield item
            elif item["type"] == "GENBLOCK":
                yield from always_blocks(item.get("itemsp", []))
    clocked = []
    for always in always_blocks(node.get("stmtsp", [])):
        clock = clock_of(always)
        if not clock:
            continue
        clocked.append((always, clock))
        found = []
        writes(always.get("stmtsp", []), found)
        for ref in found:
            path = module.var_paths.get(ref.get("varp"))
            if path and path not in module.state:
                module.state[path] = clock
    # A table filled by an initial block and written nowhere else is a ROM. It is a store of the
    # domain whose clocked block reads it.
    filled = []
    for item in node.get("stmtsp", []):
        if item["type"] == "INITIAL":
            writes(item.get("stmtsp", []), filled)
    for ref in filled:
        path = module.var_paths.get(ref.get("varp"))
        if not path or path in module.state or not unpacked(module.vars[path].get("dtypep")):
            continue
        for always, clock in clocked:
            if f'"varp": "{ref.get("varp")}"' in json.dumps(always):
                module.state[path] = clock
                break

# DATA FLOW
# An assignment moves data from the variables read on its right side to the variable it writes.
# Conditions, case selectors, indices and part-select offsets choose where data goes but carry none,
# so they are left out, and a store is followed through its write data and its read registers only.
CONTROL_KEYS = {"condp", "bitp", "lsbp", "widthp", "dtypep", "sentreep"}


def data_reads(expr, out):
    if isinstance(expr, dict):
        if expr.get("type") == "VARREF" and expr.get("access", "RD") != "WR":
            out.append(expr["varp"])
        for key, value in expr.items():
            if key not in CONTROL_KEYS and isinstance(value, list):
                data_reads(value, out)
    elif isinstance(expr, list):
        for item in expr:
            data_reads(item, out)


def collect_flow(stmt, flow):
    if isinstance(stmt, dict):
        if stmt.get("type") in ("ASSIGN", "ASSIGNDLY", "ASSIGNW", "ASSIGNALIAS"):
            sources = []
            data_reads(stmt.get("rhsp", []), sources)
            for lhs in stmt.get("lhsp", []):
                for ref in base_ref(lhs):
                    flow.append((ref["varp"], sources))
        for key, value in stmt.items():
            if key not in ("lhsp", "rhsp", "dtypep") and isinstance(value, list):
                collect_flow(value, flow)
    elif isinstance(stmt, list):
        for item in stmt:
            collect_flow(item, flow)


for node in tree["modulesp"]:
    collect_flow(node.get("stmtsp", []), modules[node["addr"]].flow)

# INSTANCES
top = next(a for a, m in modules.items() if m.name == args.top)
instances = []  # (scope, module, parent instance index, pin map)


children = defaultdict(list)  # instance index -> (child instance index, pins of its cell)


def elaborate(addr, scope, parent, pins):
    index_here = len(instances)
    instances.append((scope, modules[addr], parent, pins))
    for (path, child, child_pins), pin_exprs in zip(modules[addr].cells, modules[addr].cell_pins):
        if child in modules:
            children[index_here].append((elaborate(child, scope + "." + path, index_here, child_pins), pin_exprs))
    return index_here


elaborate(top, "TOP." + args.top, -1, {})


def resolve_clock(index_here, name):
    for _ in range(40):
        scope, module, parent, pins = instances[index_here]
        if parent < 0 or name not in module.ports or name not in pins:
            return name
        var_addr = pins[name]
        if not var_addr:
            return "?"
        parent_module = instances[parent][1]
        name = parent_module.var_paths.get(var_addr, "?")
        if "." in name:  # a net inside a generate scope of the parent
            return name
        index_here = parent
    return name


# Data flow below every instance of a module, between (instance index, VAR addr) pairs, through the
# module's assignments and the pins of the cells below it.
def subtree(index_here):
    out = [index_here]
    for child, pin_exprs in children[index_here]:
        out += subtree(child)
    return out


def flow_sources(root):
    sources = defaultdict(set)
    for i in subtree(root):
        for target, reads in instances[i][1].flow:
            sources[(i, target)].update((i, r) for r in reads)
        for child, pin_exprs in children[i]:
            for port, expr in pin_exprs:
                if port not in nodes:
                    continue
                if nodes[port].get("direction") == "OUTPUT":
                    for ref in (base_ref(expr[0]) if expr else []):
                        sources[(i, ref["varp"])].add((child, port))
                else:
                    reads = []
                    data_reads(expr, reads)
                    sources[(child, port)].update((i, r) for r in reads)
    return sources


flow_sets = {}


def flow_set(how, module_name, port, where):
    """State whose data reaches the port of a module (reaches), or that takes data from it (from)."""
    key = (how, module_name, port)
    if key in flow_sets:
        return flow_sets[key]
    found = set()
    anchors = [i for i, (scope, module, parent, pins) in enumerate(instances) if module.name == module_name]
    for anchor in anchors:
        module = instances[anchor][1]
        if port not in module.ports or port not in module.vars:
            sys.exit(f"{where}: module {module_name} has no port {port}")
        edges = flow_sources(anchor)
        if how == "from":
            forward = defaultdict(set)
            for target, reads in edges.items():
                for read in reads:
                    forward[read].add(target)
            edges = forward
        todo = [(anchor, module.vars[port]["addr"])]
        while todo:
            here = todo.pop()
            if here in found:
                continue
            found.add(here)
            todo += edges.get(here, ())
    flow_sets[key] = found
    return found


# RULES
rules, units, expects, domains, events, completes = [], [], [], [], [], []
for number, line in enumerate(open(args.rules), 1):
    if "#" in line:
        line = line[:line.index("#")]
    words = line.split()
    if not words:
        continue
    if words[0] == "unit":
        units.append((words[1], int(words[2])))
    elif words[0] == "expect":
        expects.append((words[1], words[2], " ".join(words[3:])))
    elif words[0] == "event":
        events.append((words[1], words[2], words[3], words[4]))
    elif words[0] == "complete":
        completes.append((words[1], words[2], f"{args.rules}:{number}"))
    elif words[0] == "domain":
        domains.append((words[1], words[2:]))
    elif words[0] == "group":
        if len(words) < 8:
            sys.exit(f"{args.rules}:{number}: group NAME CLASS POSITION MODULE SCOPE KIND VARIABLE..")
        for v in words[7:]:
            if v.startswith("<") and v != "<triple>" and not re.fullmatch(r"<(reaches|from):\w+\.\w+>", v):
                sys.exit(f"{args.rules}:{number}: unknown variable rule {v}")
        rules.append({"group": words[1], "cls": words[2], "position": words[3], "module": words[4],
                      "scope": words[5], "kind": words[6], "vars": words[7:], "where": f"{args.rules}:{number}"})
    else:
        sys.exit(f"{args.rules}:{number}: unknown line {words[0]}")


def unit_of(scope):
    parts = scope.split(".")[2:]
    for glob, depth in units:
        if fnmatch.fnmatchcase(scope, glob):
            return ".".join(parts[:depth]) or "top"
    return ".".join(parts[:1]) or "top"


def domain_of(clock):
    for name, globs in domains:
        if any(fnmatch.fnmatchcase(clock, g) for g in globs):
            return name
    return clock


# TABLE
# The variable name <triple> in a rule matches X_a, X_b and X_c when all three are clocked in one scope,
# which is how hand-built triplicated registers are named.
def triple(path, state):
    stem = path[:-1]
    return path[-2:] in ("_a", "_b", "_c") and all(stem + c in state for c in "abc")


def variable_matches(pattern, rule, index_here, module, path, name):
    if pattern == "<triple>":
        return triple(path, module.state)
    if pattern.startswith("<"):
        how, port = pattern[1:-1].split(":")
        anchor, port = port.split(".")
        return (index_here, module.vars[path]["addr"]) in flow_set(how, anchor, port, rule["where"])
    return fnmatch.fnmatchcase(name, pattern)


rows = []
for index_here, (scope, module, parent, pins) in enumerate(instances):
    for path, clock in sorted(module.state.items()):
        var = module.vars[path]
        parts = path.split(".")
        var_scope = ".".join([scope] + parts[:-1])
        name = parts[-1]
        clock_net = resolve_clock(index_here, clock)
        kind = "store" if unpacked(var.get("dtypep")) else "register"
        row = {"scope": var_scope, "var": name, "module": module.name, "kind": kind,
               "domain": domain_of(clock_net), "unit": unit_of(var_scope), "group": "unlisted." + kind,
               "cls": "unlisted", "position": "random"}
        for rule in rules:
            if not fnmatch.fnmatchcase(module.name, rule["module"]):
                continue
            if not fnmatch.fnmatchcase(var_scope, rule["scope"]):
                continue
            if not fnmatch.fnmatchcase(kind, rule["kind"]):
                continue
            if not any(variable_matches(v, rule, index_here, module, path, name) for v in rule["vars"]):
                continue
            row.update(group=rule["group"], cls=rule["cls"], position=rule["position"], rule=rule["where"])
            break
        if any(fnmatch.fnmatchcase(row["group"], g) for g in args.listed):
            row["position"] = "listed"
        rows.append(row)

# REQUIRED PLACES
# A required place of a built unit without a target, or state of a complete line that no group
# claims, stops the survey, so a store that is renamed or rebuilt is never dropped from its class.
def where_holds(where, row):
    kind, value = where.split("=", 1)
    return fnmatch.fnmatchcase(row["scope"], value) if kind == "scope" else row["domain"] == value


problems = []
for group, where, reason in expects:
    kind, value = where.split("=", 1)
    if kind == "scope":
        built = any(fnmatch.fnmatchcase(scope, value) for scope, module, parent, pins in instances)
    else:
        built = any(r["domain"] == value for r in rows)
    targets = [r for r in rows if fnmatch.fnmatchcase(r["group"], group) and where_holds(where, r)
               and not r["group"].startswith("none.") and r["position"] != "listed"]
    if built and not targets:
        problems.append(f"no target for {reason} ({group} {where})")
for scope_glob, kind, where in completes:
    loose_rows = [r for r in rows if fnmatch.fnmatchcase(r["scope"], scope_glob)
                  and fnmatch.fnmatchcase(r["kind"], kind) and "rule" not in r]
    for r in loose_rows:
        problems.append(f"{r['kind']} {r['scope']}.{r['var']} ({r['module']}) is in no group ({where})")
if problems and args.require:
    for line in problems:
        print(f"survey: FAIL {line}")
    sys.exit(f"survey: FAIL {len(problems)} required places or stores without a class")

with open(args.table, "w") as out:
    out.write("# written by tb/fault/survey.py from the design and " + args.rules + "\n")
    out.write("# scope variable module kind domain unit class group position\n")
    for r in rows:
        out.write(f"{r['scope']} {r['var']} {r['module']} {r['kind']} {r['domain']} {r['unit']} "
                  f"{r['cls']} {r['group']} {r['position']}\n")
    for group, unit_glob, reason in expects:
        out.write(f"expect {group} {unit_glob} {reason}\n")
    for name, module_name, var, edge in events:
        scopes = [scope for scope, module, parent, pins in instances if module.name == module_name]
        for scope in scopes or ["-"]:
            out.write(f"event {name} {scope} {var} {edge}\n")
    for index_here, (scope, module, parent, pins) in enumerate(instances):
        out.write(f"instance {scope} {module.name}\n")

# Public targets by module and variable, with the readers named by on-read positions.
public = set()
readers = set()
for r in rows:
    if r["group"].startswith("none.") or r["position"] == "listed":
        continue
    public.add((r["module"], r["var"]))
    if r["position"].startswith(("onread:", "onwrite:")):
        fields = r["position"].split(":")
        for reader in fields[1:2] + fields[2:3][0].split("&") if len(fields) > 2 else fields[1:2]:
            reader = reader.lstrip("!")
            if reader and reader != "-":
                readers.add((r["module"], reader))
                # the twin of a port A reader, for upsets placed on words that both ports read
                twin = reader.replace("_a", "_b", 1)
                if twin != reader and any(m.name == r["module"] and twin in m.vars for m in modules.values()):
                    readers.add((r["module"], twin))
with open(args.vlt, "w") as out:
    out.write("`verilator_config\n// written by tb/fault/survey.py: the upset targets found in the design\n")
    for module, var in sorted(public):
        out.write(f'public_flat_{args.access} -module "{module}" -var "{var}"\n')
    readers |= {(module_name, var) for name, module_name, var, edge in events}
    for module, var in sorted(readers - public):
        out.write(f'public_flat_rd -module "{module}" -var "{var}"\n')

# SUMMARY
by_class = Counter(r["cls"] for r in rows)
by_group = Counter(r["group"] for r in rows)
print(f"survey: {len(instances)} instances, {len(rows)} clocked variables: " +
      ", ".join(f"{c} {n}" for c, n in sorted(by_class.items())))
loose = defaultdict(list)
for r in rows:
    if "rule" not in r:
        loose[r["module"]].append(r["var"])
print(f"survey: {sum(len(v) for v in loose.values())} clocked variables in no group")
for module, names in sorted(loose.items()):
    print(f"survey: in no group in {module}: {' '.join(sorted(set(names)))}")
