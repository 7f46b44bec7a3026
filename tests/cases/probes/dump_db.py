# Text dump of a database for comparison: every instance with its master and placement, every net
# with its pins and a digest of its routed wire (openroad -python dump_db.py DB.odb OUT.txt)
import hashlib
import os
import sys

import odb

if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: dump_db.py DB.odb OUT.txt, with DB.odb an existing file")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
b = db.getChip().getBlock()
out = open(sys.argv[2], 'w')
for i in sorted(b.getInsts(), key=lambda i: i.getName()):
    x, y = i.getLocation()
    out.write(f"I {i.getName()} {i.getMaster().getName()} {x} {y} {i.getOrient()} {i.getPlacementStatus()}\n")
for n in sorted(b.getNets(), key=lambda n: n.getName()):
    pins = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in n.getITerms())
    bt = sorted(t.getName() for t in n.getBTerms())
    w = n.getWire()
    wh = ''
    if w is not None:
        dec = odb.dbWireDecoder(); dec.begin(w); h = hashlib.md5()
        while True:
            op = dec.next()
            if op == odb.dbWireDecoder.END_DECODE: break
            h.update(str(op).encode())
            if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                h.update(str(dec.getPoint()).encode())
            elif op == odb.dbWireDecoder.VIA:
                h.update(dec.getVia().getName().encode())
            elif op == odb.dbWireDecoder.TECH_VIA:
                h.update(dec.getTechVia().getName().encode())
            elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                h.update(dec.getLayer().getName().encode())
        wh = h.hexdigest()[:12]
    out.write(f"N {n.getName()} {' '.join(pins)} | {' '.join(bt)} | {wh}\n")
out.close()
