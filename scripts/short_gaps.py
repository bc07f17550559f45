# ============================================================================
# short_gaps.py: gaps at the short edges of M1, M2 and M3, on the whole die
# ============================================================================
#
# The kit's design rule manual (section "M1-M3 Design Rules") sets the
# spacing of M1, M2 and M3 by the lengths of the two facing edges; an edge of
# 36 nm or less is a tip:
#
#   S.1  both edges over 36 nm                         18 nm
#   S.2  one edge of 36 nm or less, the other over 36  25 nm
#   S.3  both edges from 24 to 36 nm                   27 nm
#   S.4  both edges under 24 nm                        31 nm
#   S.5  one edge from 24 to 36 nm, the other under 24 31 nm
#
# The flow's KLayout deck codes S.2 to S.5 by removing every marker that
# touches an edge of the wrong length. A marker between two tips touches the
# long sides that meet each tip, so the deck drops nearly all of them. This
# check measures them itself: the edges of the merged layer, sorted by
# length, and each pair of facing edges at less than the rule's gap, measured
# square to the edges over their common projection. S.1 and the corner rule
# S.6 are left to the deck, which codes them on this die.
#
# M2 and M3 are measured everywhere. The kit's cells break these rules inside
# and between their own M1 layouts, so on M1 a pair counts only if one of its
# edges lies outside the cells' M1: the block's rails and the M1 pads of its
# vias.
#
# Usage: $PYTHON_EXE scripts/short_gaps.py LAYOUT.gds TOP [REPORT.txt]
# Prints one line per rule and layer, "short_gaps: RULE COUNT at X Y ...", and
# a last line "PASS short_gaps ..." or "FAIL short_gaps ...".

import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE scripts/short_gaps.py LAYOUT.gds TOP [REPORT.txt]"
LAYERS = (("M1", 19), ("M2", 20), ("M3", 30))
DRAWN = 0
TIP_NM = 36
NARROW_NM = 24
SHOWN = 4


def finish(verdict, message):
    print(f"{verdict} short_gaps {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def by_length(edges, low_nm, high_nm, dbu):
    """Edges from low_nm (included) to high_nm (excluded); None is open."""
    low = round(low_nm / 1000 / dbu) if low_nm is not None else 0
    high = round(high_nm / 1000 / dbu) if high_nm is not None else None
    return edges.with_length(low, high, False)


def sorted_edges(region, dbu):
    """(tips, long edges, tips from 24 to 36 nm, tips under 24 nm)."""
    edges = region.edges()
    step = 1000 * dbu
    return (by_length(edges, 0, TIP_NM + step, dbu), by_length(edges, TIP_NM + step, None, dbu),
            by_length(edges, NARROW_NM, TIP_NM + step, dbu), by_length(edges, 0, NARROW_NM, dbu))


def gaps(first, second, gap_nm, dbu):
    """Facing pairs of first and second edges under gap_nm; second None: first with itself."""
    distance = round(gap_nm / 1000 / dbu)
    if second is None:
        return first.space_check(distance, False, db.Metrics.Projection)
    return first.separation_check(second, distance, False, db.Metrics.Projection)


def rule_pairs(everywhere, counted, dbu):
    """Marker pairs per rule. counted: the edges that may make a pair count, None for all."""
    tips, longs, mid, narrow = everywhere
    if counted is None:
        return {
            "S.2": gaps(tips, longs, 25, dbu),
            "S.3": gaps(mid, None, 27, dbu),
            "S.4": gaps(narrow, None, 31, dbu),
            "S.5": gaps(mid, narrow, 31, dbu),
        }
    own_tips, own_longs, own_mid, own_narrow = counted
    pairs = {
        "S.2": gaps(own_tips, longs, 25, dbu) + gaps(tips, own_longs, 25, dbu),
        "S.3": gaps(own_mid, mid, 27, dbu),
        "S.4": gaps(own_narrow, narrow, 31, dbu),
        "S.5": gaps(own_mid, narrow, 31, dbu) + gaps(mid, own_narrow, 31, dbu),
    }
    return pairs


def main():
    if len(sys.argv) not in (3, 4):
        print(USAGE)
        finish("FAIL", "bad arguments")
    gds, top_name = sys.argv[1], sys.argv[2]
    report_path = sys.argv[3] if len(sys.argv) == 4 else None

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        finish("FAIL", f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        finish("FAIL", f"no cell {top_name} in {gds}")
    dbu = layout.dbu

    found, lines, total = {}, [], 0
    for name, number in LAYERS:
        index = layout.find_layer(number, DRAWN)
        if index is None:
            finish("FAIL", f"no {name} ({number}/{DRAWN}) in {gds}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            finish("FAIL", f"{name} is empty in {gds}")
        everywhere = sorted_edges(region, dbu)
        counted = None
        if name == "M1":
            # The cells' own M1, and the edges of the merged layer that lie
            # off it
            cells = db.Region()
            for instance in top.each_inst():
                cells.insert(db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
            cells.merge()
            own = region.edges() - cells.edges()
            step = 1000 * dbu
            counted = (by_length(own, 0, TIP_NM + step, dbu), by_length(own, TIP_NM + step, None, dbu),
                       by_length(own, NARROW_NM, TIP_NM + step, dbu), by_length(own, 0, NARROW_NM, dbu))
        for rule, pairs in rule_pairs(everywhere, counted, dbu).items():
            places = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                             for pair in pairs.each()})
            found[f"{name}.{rule}"] = places
            total += len(places)
            shown = " ".join(f"({left * dbu:.3f}, {bottom * dbu:.3f})" for left, bottom, _, _ in places[:SHOWN])
            print(f"short_gaps: {name}.{rule} {len(places)}" + (f" at {shown}" if places else ""))
            lines += [f"{name}.{rule} {left * dbu:.4f} {bottom * dbu:.4f} {right * dbu:.4f} {top_ * dbu:.4f}\n"
                      for left, bottom, right, top_ in places]

    if report_path:
        with open(report_path, "w") as handle:
            handle.writelines(lines)
    if total:
        broken = ", ".join(f"{rule} {len(places)}" for rule, places in found.items() if places)
        finish("FAIL", f"{total} gaps at short edges under the rule: {broken}")
    finish("PASS", f"no gap at a short edge under its rule on {', '.join(name for name, _ in LAYERS)} ({len(found)} rules)")


if __name__ == "__main__":
    main()
