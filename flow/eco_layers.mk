# =============================================================================
# eco_layers.mk : mask comparison of release 1.2 and the ECO
# =============================================================================

# Release 1.3 only. Release 1.4 has CONTROL[4] in rtl/, so the Makefile no
# longer includes this file; it runs at commit ba9af3f, as the README says.

.PHONY: eco-layer-compare eco-layer-compare-fault

ECO_GDS_BEFORE         ?= build/pep_chip/results/pep_chip.gds
ECO_GDS_AFTER          ?= build/pep_chip_eco/results/pep_chip.gds
ECO_LAYER_REPORT       ?= build/eco/layer_compare.rpt
ECO_LAYER_CASE_DIR     ?= build/eco/layer_cases
ECO_LAYER_THREADS      ?= 4
ECO_LAYER_TIME_LIMIT   ?= 1200

# The metal-only ECO may change these seven masks, named as in the kit's
# layer map. Every other layer, and the seal ring band on every layer, must
# stay as release 1.2 has it.
ECO_CHANGED_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

ECO_LAYER_COMPARE = $(PYTHON_EXE) scripts/gds_layer_compare.py \
    --changed-layers "$(ECO_CHANGED_LAYERS)" --seal-offset $(CHIP_SEAL_OFFSET) \
    --threads $(ECO_LAYER_THREADS)

# -----------------------------------------------------------------------------
# Release 1.2 against release 1.3
# -----------------------------------------------------------------------------

eco-layer-compare:
	mkdir -p $(dir $(ECO_LAYER_REPORT))
	$(ECO_LAYER_COMPARE) --before $(ECO_GDS_BEFORE) --after $(ECO_GDS_AFTER) \
	    --report $(ECO_LAYER_REPORT) --time-limit $(ECO_LAYER_TIME_LIMIT)

# -----------------------------------------------------------------------------
# Planted changes
# -----------------------------------------------------------------------------

# Each planted case is the GDS before the ECO with one change, rewritten by
# KLayout, so that no case can pass by being the same file. Layers are found
# by their kit names.
define ECO_LAYER_CASE_PY
import os
import re
import sys

import klayout.db as db

case, source, target = sys.argv[1:4]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
names = {name: (int(number), int(datatype)) for name, number, datatype
         in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", open(kit).read())}

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
um = int(round(1 / layout.dbu))
die = db.Region(top.shapes(layout.layer(*names["prBoundary.boundary"]))).bbox()
centre = die.center()


def layer(name):
    return layout.layer(*names[name])


def is_free(index, box, keep=None):
    shapes = top.begin_shapes_rec_touching(index, box.enlarged(um // 2, um // 2))
    while not shapes.at_end():
        if keep is None or shapes.shape().bbox().transformed(shapes.trans()) != keep:
            return False
        shapes.next()
    return True


def first_free(name, boxes):
    index = layer(name)
    box = next(box for box in boxes if is_free(index, box))
    top.shapes(index).insert(box)
    return f"added {name} {box.to_dtype(layout.dbu)}"


def spiral(around, size, step, rings):
    for ring in range(rings):
        for i in range(-ring, ring + 1):
            for j in range(-ring, ring + 1):
                if max(abs(i), abs(j)) == ring:
                    yield db.Box(0, 0, size, size).moved(around.x + i * step, around.y + j * step)


def nearest_top_shapes(name, condition):
    shapes = [shape for shape in top.shapes(layer(name)).each() if condition(shape)]
    return sorted(shapes, key=lambda shape: shape.bbox().center().distance(centre))


if case == "metal5_added":
    note = first_free("Metal5.drawing", spiral(centre, 10 * um, 5 * um, 40))

elif case == "metal2_in_band":
    edge = db.Point(die.left + 45 * um, centre.y)
    note = first_free("Metal2.drawing", (box for box in spiral(edge, 10 * um, 5 * um, 40)
                                         if box.left >= die.left + 40 * um and box.right <= die.left + 60 * um))

elif case == "unnamed_layer":
    top.shapes(layout.layer(255, 255)).insert(db.Box(0, 0, 2 * um, 2 * um).moved(centre.x, centre.y))
    note = "added 255/255 at the die centre"

elif case == "activ_removed":
    victim = nearest_top_shapes("Activ.filler", lambda shape: True)[0]
    note = f"removed Activ.filler {victim.dbbox()}"
    top.shapes(layer("Activ.filler")).erase(victim)

elif case == "gatpoly_removed":
    poly = layer("GatPoly.drawing")
    counts = {}
    for instance in top.each_inst():
        size = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + size
    masters = [layout.cell(index) for index in counts
               if layout.cell(index).name.startswith("sg13g2_") and layout.cell(index).parent_cells() == 1
               and not layout.cell(index).shapes(poly).is_empty()]
    master = min(masters, key=lambda cell: (counts[cell.cell_index()], cell.name))
    victim = next(iter(master.shapes(poly).each()))
    placed = counts[master.cell_index()]
    note = (f"removed GatPoly.drawing {victim.dbbox()} from {master.name}, placed {placed} times, "
            f"{victim.area() * layout.dbu ** 2 * placed:.3f} um2")
    master.shapes(poly).erase(victim)

elif case == "label_renamed":
    victim = nearest_top_shapes("TopMetal2.text", lambda shape: shape.is_text())[0]
    note = f"renamed TopMetal2.text {victim.text_string} to {victim.text_string}_X"
    victim.text_string = victim.text_string + "_X"

elif case == "metal3_moved":
    index = layer("Metal3.filler")
    square = int(3.5 * um)
    for victim in nearest_top_shapes("Metal3.filler", lambda shape: shape.is_box()
                                     and shape.box.width() == square and shape.box.height() == square):
        moved = victim.box.moved(um, 0)
        if is_free(index, moved, keep=victim.box):
            break
    else:
        sys.exit("no Metal3 fill square with room to move")
    note = f"moved Metal3.filler {victim.dbbox()} by 1 um east"
    victim.box = moved

else:
    sys.exit(f"unknown case {case}")

layout.write(target)
print(f"{case}: {note}")
endef
export ECO_LAYER_CASE_PY

# One comparison with its expected result and the report line that gives its
# reason. A failing case must fail on that line alone. Arguments: case, GDS
# in the case folder, PASS or FAIL, report line as a regular expression
# without commas, extra options.
define eco_layer_case
	@echo "=== $(1)"
	@rm -f $(ECO_LAYER_CASE_DIR)/$(1).rpt ; \
	$(ECO_LAYER_COMPARE) --before $(ECO_GDS_BEFORE) --after $(ECO_LAYER_CASE_DIR)/$(2).gds \
	    --report $(ECO_LAYER_CASE_DIR)/$(1).rpt $(or $(5),--time-limit $(ECO_LAYER_TIME_LIMIT)) \
	    > $(ECO_LAYER_CASE_DIR)/$(1).log 2>&1 ; \
	status=$$? ; report=$(ECO_LAYER_CASE_DIR)/$(1).rpt ; \
	[ $$status -eq 0 ] && exit_result=PASS || exit_result=FAIL ; \
	result=$$(sed -n 's/^RESULT //p' $$report) ; \
	fails=$$(grep -c '^FAIL' $$report) ; \
	if [ "$$result" != $(3) ] || [ $$exit_result != $(3) ] || [ $$fails -ne $(if $(filter PASS,$(3)),0,1) ] ; then \
	    cat $(ECO_LAYER_CASE_DIR)/$(1).log ; \
	    echo "$(1): expected $(3), got '$$result' with $$fails failures (exit $$status)" ; exit 1 ; \
	fi ; \
	if ! grep -Eq '$(4)' $$report ; then \
	    cat $$report ; echo "$(1): $(3), but not for the expected reason" ; exit 1 ; \
	fi ; \
	grep -E '$(4)|layers compared|^run time' $$report ; \
	echo "$(1): $(3) as it must"
endef

# -----------------------------------------------------------------------------
# The comparison against bad and good inputs
# -----------------------------------------------------------------------------

ECO_LAYER_CASES := metal5_added activ_removed gatpoly_removed metal2_in_band label_renamed unnamed_layer metal3_moved

eco-layer-compare-fault:
	mkdir -p $(ECO_LAYER_CASE_DIR)
	for case in $(ECO_LAYER_CASES) ; do \
	    $(PYTHON_EXE) -c "$$ECO_LAYER_CASE_PY" $$case $(ECO_GDS_BEFORE) $(ECO_LAYER_CASE_DIR)/$$case.gds || exit 1 ; \
	done
	cp $(ECO_GDS_BEFORE) $(ECO_LAYER_CASE_DIR)/identical.gds
	head -c $$(( $$(stat -c %s $(ECO_GDS_BEFORE)) / 2 )) $(ECO_GDS_BEFORE) > $(ECO_LAYER_CASE_DIR)/truncated.gds
	rm -f $(ECO_LAYER_CASE_DIR)/absent.gds
	$(call eco_layer_case,metal5_added,metal5_added,FAIL,^FAIL held layer changed: Metal5.drawing 67/0. added 100.000 um2. removed 0.000 um2)
	$(call eco_layer_case,activ_removed,activ_removed,FAIL,^FAIL held layer changed: Activ.filler 1/22. added 0.000 um2. removed [1-9])
	$(call eco_layer_case,gatpoly_removed,gatpoly_removed,FAIL,^FAIL held layer changed: GatPoly.drawing 5/0. added 0.000 um2. removed (0\.0*[1-9]|[1-9]))
	$(call eco_layer_case,metal2_in_band,metal2_in_band,FAIL,^FAIL change inside the seal ring band: Metal2.drawing 10/0. added 100.000 um2)
	$(call eco_layer_case,label_renamed,label_renamed,FAIL,^FAIL held layer changed: TopMetal2.text 134/25. added 0.000 um2. removed 0.000 um2. labels \+1 -1)
	$(call eco_layer_case,unnamed_layer,unnamed_layer,FAIL,^FAIL cannot run: layers 255/255 are not named)
	$(call eco_layer_case,truncated,truncated,FAIL,^FAIL cannot run: cannot read)
	$(call eco_layer_case,absent,absent,FAIL,^FAIL cannot run: no file)
	$(call eco_layer_case,time_out,identical,FAIL,^FAIL cannot run: the comparison stopped before its end,--time-limit 10)
	$(call eco_layer_case,metal3_moved,metal3_moved,PASS,^Metal3.filler +30/22 +may change +3.500 +3.500 +7.000 )
	$(call eco_layer_case,identical,identical,PASS,^[0-9]+ layers compared. 0 changed)
	@echo "GDS layer comparison: every case gave its expected result"
