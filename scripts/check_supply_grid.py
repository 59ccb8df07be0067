import collections
import sys

import odb


def supply_shapes(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        sys.exit(f"SUPPLY-GRID FAIL: cannot read {path}")
    block = db.getChip().getBlock()
    shapes = collections.Counter()
    nets = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        nets.append(net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = "via " + via.getName()
                else:
                    layer = box.getTechLayer().getName()
                shapes[(net.getName(), layer, box.getWireShapeType(),
                        box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return sorted(nets), shapes


base_path, changed_path = sys.argv[1:3]
base_nets, base = supply_shapes(base_path)
changed_nets, changed = supply_shapes(changed_path)
print(f"supply nets {' '.join(base_nets)}: {sum(base.values())} shapes in {base_path}, "
      f"{sum(changed.values())} in {changed_path}")

failures = []
if not base_nets or not sum(base.values()):
    failures.append(f"no supply shapes in {base_path}")
if changed_nets != base_nets:
    failures.append(f"supply nets differ: {' '.join(changed_nets)}")
missing = base - changed
added = changed - base
for shape in sorted(missing)[:10]:
    failures.append(f"missing {shape}")
for shape in sorted(added)[:10]:
    failures.append(f"added {shape}")
if missing or added:
    failures.append(f"{sum(missing.values())} shapes missing, {sum(added.values())} added")

for line in failures:
    print(line)
print("SUPPLY-GRID " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
