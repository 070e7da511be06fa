#!/usr/bin/env python3
"""Lists every clocked register and store of the design from Verilator's JSON tree and gives each a
fault class by the rules of tb/fault/classes.txt. Writes the campaign's target table and the
Verilator configuration that makes the targets public."""
import argparse
import fnmatch
import json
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

# INSTANCES
top = next(a for a, m in modules.items() if m.name == args.top)
instances = []  # (scope, module, parent instance index, pin map)


def elaborate(addr, scope, parent, pins):
    index_here = len(instances)
    instances.append((scope, modules[addr], parent, pins))
    for path, child, child_pins in modules[addr].cells:
        if child in modules:
            elaborate(child, scope + "." + path, index_here, child_pins)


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


# RULES
rules, units, expects, domains, events = [], [], [], [], []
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
    elif words[0] == "domain":
        domains.append((words[1], words[2:]))
    elif words[0] == "group":
        if len(words) < 8:
            sys.exit(f"{args.rules}:{number}: group NAME CLASS POSITION MODULE SCOPE KIND VARIABLE..")
        rules.append({"group": words[1], "cls": words[2], "position": words[3], "module": words[4],
                      "scope": words[5], "kind": words[6], "vars": words[7:]})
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
            if not any(triple(path, module.state) if v == "<triple>" else fnmatch.fnmatchcase(name, v)
                       for v in rule["vars"]):
                continue
            row.update(group=rule["group"], cls=rule["cls"], position=rule["position"])
            break
        if any(fnmatch.fnmatchcase(row["group"], g) for g in args.listed):
            row["position"] = "listed"
        rows.append(row)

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
    if r["cls"] == "unlisted":
        loose[r["module"]].append(r["var"])
for module, names in sorted(loose.items()):
    print(f"survey: unlisted in {module}: {' '.join(sorted(set(names)))}")
