"""Database reading and wire walking shared by the layout scripts."""

import os
import sys

import odb


def read_block(path, tool):
    if not os.path.isfile(path):
        sys.exit(f'{tool}: no database {path}')
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f'{tool}: cannot read {path}')
    return db, db.getChip().getBlock()


# Segments, patches and vias of a routed wire, in the wire's order
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            yield step.shape
