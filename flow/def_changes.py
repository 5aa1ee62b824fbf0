import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: def_changes.py OLD.def NEW.def")

component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
net_start = re.compile(r"^\s*- (\S+)((?: \( \S+ \S+ \))*)")
pin = re.compile(r"\( (\S+) (\S+) \)")


def read(path):
    cells = {}
    nets = {}
    routes = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                match = component.match(line)
                if not match:
                    sys.exit("unparsed component line in %s: %s" % (path, line.strip()))
                cells[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    match = net_start.match(line)
                    name = match.group(1)
                    nets[name] = sorted(pin.findall(match.group(2)))
                    routes[name] = []
                elif name is not None:
                    if line.lstrip().startswith("("):
                        nets[name] = sorted(nets[name] + pin.findall(line))
                    else:
                        routes[name].append(line.strip())
    if not cells or not nets:
        sys.exit("%s has no components or no nets" % path)
    return cells, nets, routes


old_cells, old_nets, old_routes = read(sys.argv[1])
new_cells, new_nets, new_routes = read(sys.argv[2])

print("# cell and net changes from %s to %s, written by flow/def_changes.py" % (sys.argv[1], sys.argv[2]))
counts = dict(added=0, removed=0, resized=0, moved=0, connected=0, rerouted=0, fill=0)
for name in sorted(set(old_cells) | set(new_cells)):
    # filler cells are placed anew around any change and counted apart
    if (old_cells.get(name) or new_cells[name])[0].startswith("FILLER"):
        if old_cells.get(name) != new_cells.get(name):
            counts["fill"] += 1
        continue
    if name not in old_cells:
        counts["added"] += 1
        print("added %s %s at %s %s %s" % ((name,) + new_cells[name]))
    elif name not in new_cells:
        counts["removed"] += 1
        print("removed %s %s" % (name, old_cells[name][0]))
    else:
        if old_cells[name][0] != new_cells[name][0]:
            counts["resized"] += 1
            print("resized %s %s %s" % (name, old_cells[name][0], new_cells[name][0]))
        if old_cells[name][1:] != new_cells[name][1:]:
            counts["moved"] += 1
            print("moved %s %s to %s" % (name, " ".join(old_cells[name][1:]), " ".join(new_cells[name][1:])))
for name in sorted(set(old_nets) | set(new_nets)):
    if old_nets.get(name) != new_nets.get(name):
        counts["connected"] += 1
        print("connections %s: %s" % (name, " ".join("%s/%s" % p for p in new_nets.get(name, [])) or "removed"))
    elif old_routes.get(name) != new_routes.get(name):
        counts["rerouted"] += 1
        print("routing %s" % name)
print("# cells added %(added)d, removed %(removed)d, resized %(resized)d, moved %(moved)d, filler cells changed %(fill)d; "
      "nets with new connections %(connected)d, nets rerouted with the same connections %(rerouted)d" % counts)
