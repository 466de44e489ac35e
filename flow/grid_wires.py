# Nets whose routed wires differ between two databases, against the list of nets that the grid stage rerouted
# Run by openroad -python; the arguments come from the environment, since openroad takes the command line.
# GRID_BEFORE, GRID_AFTER: the databases before and after the grid stage; GRID_LIST: the rerouted nets, one a line.
# Fails when a net that is not on the list changed, or when a net on the list has no wire afterward.

import hashlib
import os
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        sys.exit(f"grid wires: cannot read {path}")
    return database.getChip().getBlock()


def wire_digest(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    sha = hashlib.sha256()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        # A non-default rule's opcode carries no shape: the grid stage lifts the clock tree's rules from the nets
        # that keep their wires while it routes, and the router writes those wires back without it.
        if opcode == odb.dbWireDecoder.RULE:
            continue
        parts = [str(opcode)]
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.JUNCTION):
            parts.append(str(decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            parts.append(str(decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.VIA:
            parts.append(decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            parts.append(decoder.getTechVia().getName())
        # A patch counts by its opcode and layer at the point before it: the Python binding gives its offsets
        # only through references (getRect wants four output arguments), so a patch that changes only its
        # size is not seen.
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                      odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT):
            parts.append(decoder.getLayer().getName())
        sha.update(" ".join(parts).encode())
        sha.update(b"\n")
    return sha.hexdigest()


def main():
    for name in ("GRID_BEFORE", "GRID_AFTER", "GRID_LIST"):
        if not os.environ.get(name):
            sys.exit(f"grid wires: {name} is not set")
    listed = {line.strip() for line in open(os.environ["GRID_LIST"]) if line.strip()}
    if not listed:
        sys.exit(f"grid wires: {os.environ['GRID_LIST']} lists no net")
    before = load(os.environ["GRID_BEFORE"])
    after = load(os.environ["GRID_AFTER"])
    old = {net.getName(): wire_digest(net) for net in before.getNets() if net.getSigType() not in ("POWER", "GROUND")}
    new = {net.getName(): wire_digest(net) for net in after.getNets() if net.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(set(old) ^ set(new))
    changed = sorted(name for name in old if name in new and old[name] != new[name])
    unlisted = [name for name in changed if name not in listed]
    unknown = sorted(listed - set(old))
    unrouted = sorted(name for name in listed if name in new and new[name] is None)
    print(f"grid wires: {len(old)} signal nets, {len(changed)} with changed wires, {len(listed)} listed as rerouted")
    print(f"grid wires: {len(unlisted)} changed but not listed, {len(listed - set(changed))} listed but unchanged, "
          f"{len(unrouted)} listed without a wire, {len(missing)} nets in one database only, "
          f"{len(unknown)} listed nets unknown")
    for name in unlisted[:20]:
        print(f"  changed, not listed: {name}")
    for name in (unrouted + missing + unknown)[:20]:
        print(f"  missing: {name}")
    failed = unlisted or unrouted or missing or unknown
    print(f"grid wires: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


main()
