# KIT'S EXTRA RULES
# The kit's maximal rule deck on the die, hierarchical, with no time limit. It took hours on the
# release die, so it stands outside make signoff. Any die can be given: EXTRA_RULES_GDS and its DEF.
.PHONY: extra-rules test-extra-rules

EXTRA_RULES := build/extra_rules
EXTRA_RULES_GDS ?= $(DIE_GDS)
EXTRA_RULES_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_RULES_DEF ?= $(TOP_FINAL)/elbe_top.def
EXTRA_RULES_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PAIR)/abstract/channel_pair.lef

extra-rules: $(abspath $(EXTRA_RULES_GDS) $(EXTRA_RULES_DEF)) $(EXTRA_RULES_DECK) scripts/extra_rules.py
	rm -rf $(EXTRA_RULES)
	mkdir -p $(EXTRA_RULES)
	start=$$(date +%s); \
	klayout -b -r $(EXTRA_RULES_DECK) -rd input=$(abspath $(EXTRA_RULES_GDS)) -rd topcell=elbe_top \
	  -rd report=$(abspath $(EXTRA_RULES))/maximal.lyrdb -rd log=$(abspath $(EXTRA_RULES))/maximal.log \
	  -rd threads=$(THREADS) -rd run_mode=deep > $(EXTRA_RULES)/rules.log 2>&1; \
	status=$$?; echo "$$(( $$(date +%s) - start )) s, exit $$status" > $(EXTRA_RULES)/time.txt; cat $(EXTRA_RULES)/time.txt
	python3 scripts/extra_rules.py $(EXTRA_RULES)/rules.log $(EXTRA_RULES)/maximal.lyrdb --def $(EXTRA_RULES_DEF) \
	  --gds $(EXTRA_RULES_GDS) --lef $(EXTRA_RULES_LEFS) | tee $(EXTRA_RULES)/counts.txt; test $${PIPESTATUS[0]} -eq 0

# A log cut short must fail the summary. A marker held in the south row's bond-pad variant must be counted at
# each of its 20 instances, and a report whose reference to that variant is not a placement in the GDS must fail.
test-extra-rules: scripts/extra_rules.py
	mkdir -p $(EXTRA_RULES)/test
	printf 'Rule NW.a: 0 error(s)\nRule Pad.d1R: 2 error(s)\n' > $(EXTRA_RULES)/test/short.log
	printf '<?xml version="1.0"?><report-database><items/></report-database>\n' > $(EXTRA_RULES)/test/empty.lyrdb
	! python3 scripts/extra_rules.py $(EXTRA_RULES)/test/short.log $(EXTRA_RULES)/test/empty.lyrdb \
	  $(EXTRA_RULES_TEST_DIE) > $(EXTRA_RULES)/test/short.out
	grep -q 'EXTRA RULES ERROR: .* shows no finished run (2 rule counts printed)' $(EXTRA_RULES)/test/short.out
	$(call held_marker,held,r0 *1 1425$(comma)70)
	python3 scripts/extra_rules.py $(EXTRA_RULES)/test/held.log $(EXTRA_RULES)/test/held.lyrdb \
	  $(EXTRA_RULES_TEST_DIE) > $(EXTRA_RULES)/test/held.out
	grep -Eq '^Pad.d1R +1  1 in cell bondpad_70x70:r0 \(20 instances\)$$' $(EXTRA_RULES)/test/held.out
	grep -q '^Pad.d1R: 20 markers at 20 of 80 bond pads (south 20, east 0, north 0, west 0)' $(EXTRA_RULES)/test/held.out
	grep -Eq '^IO_BOND_u_pad_upload_data_15.u_cell +south +upload_data\[15\] +1$$' $(EXTRA_RULES)/test/held.out
	$(call held_marker,moved,r0 *1 1420$(comma)70)
	! python3 scripts/extra_rules.py $(EXTRA_RULES)/test/moved.log $(EXTRA_RULES)/test/moved.lyrdb \
	  $(EXTRA_RULES_TEST_DIE) > $(EXTRA_RULES)/test/moved.out
	grep -q 'EXTRA RULES ERROR: reference r0 \*1 1420,70 of bondpad_70x70:r0 is not a placement' $(EXTRA_RULES)/test/moved.out

# The summary's tests read the base top from before the pad frame stage, which CI builds too, and
# whose south bond pads stand at y = 70 um.
EXTRA_RULES_TEST_DIE = --def $(abspath $(TOP)/base/elbe_top.def) --gds $(abspath $(TOP_BASE_RESULTS)/6_final.gds) \
  --lef $(EXTRA_RULES_LEFS)
comma := ,

# Log and report of one Pad.d1R marker in the r0 variant of bondpad_70x70, the variant referenced at $(2)
define held_marker
	printf 'Rule Pad.d1R: 1 error(s)\nNumber of DRC errors for maximum rule set: 1\nrun completed in 1 seconds\n' \
	  > $(EXTRA_RULES)/test/$(1).log
	printf '%s\n' '<?xml version="1.0"?>' '<report-database><top-cell>elbe_top</top-cell><cells>' \
	  '<cell><name>elbe_top</name><variant/></cell>' \
	  '<cell><name>bondpad_70x70</name><variant>r0</variant><references>' \
	  '<ref><parent>elbe_top</parent><trans>$(2)</trans></ref></references></cell></cells><items>' \
	  "<item><category>'Pad.d1R'</category><cell>bondpad_70x70:r0</cell><multiplicity>1</multiplicity>" \
	  '<values><value>edge-pair: (2.135,67.86;67.86,67.86)/(75.553,76;-5.558,76)</value></values></item>' \
	  '</items></report-database>' > $(EXTRA_RULES)/test/$(1).lyrdb
endef

# PAD RING RULES
# The kit's maximal deck, flat, on a clip of the pad ring: all of the die outside the core box, whose edge
# runs PAD_RULES_DEPTH inside the I/O cells' outer edge, with the seal ring, the bond pads and the fill.
# The clip has no cut but that inner one, and markers within PAD_RULES_BAND of it are counted apart
# because the cut makes them. The cut stands at least 42 um from the pad openings, beyond the 25 um of
# the farthest Pad rule, so no Pad marker comes from it. The cut runs through the I/O cells on purpose:
# a clip reaching 60 um into the core holds 11.4 million shapes, and its flat run had not ended after
# 66 minutes at 15 GB. No prerequisite on the die, so the target never starts the finishing step.
.PHONY: pad-rules test-pad-rules

PAD_RULES := build/pad_rules
PAD_RULES_GDS ?= $(DIE_GDS)
PAD_RULES_DEF ?= $(EXTRA_RULES_DEF)
PAD_RULES_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PAD_RULES_DEPTH := 40
PAD_RULES_BAND := 20
PAD_RULES_CLEAN ?= Pad.d1R
PAD_RULES_TIMEOUT ?= 4h
PAD_RULES_SUMMARY = $(PYTHON_EXE) scripts/pad_rules.py --def $(PAD_RULES_DEF) --lef $(PAD_RULES_LEFS) --band $(PAD_RULES_BAND)

pad-rules: $(EXTRA_RULES_DECK) scripts/pad_ring_clip.py scripts/pad_rules.py scripts/extra_rules.py
	test -s "$(PAD_RULES_GDS)" && test -s "$(PAD_RULES_DEF)"
	rm -rf $(PAD_RULES)
	mkdir -p $(PAD_RULES)
	start=$$(date +%s); \
	$(PYTHON_EXE) scripts/pad_ring_clip.py $(PAD_RULES_GDS) --def $(PAD_RULES_DEF) --lef $(PAD_RULES_LEFS) \
	  --depth $(PAD_RULES_DEPTH) --out $(PAD_RULES)/pad_ring.gds --geometry $(PAD_RULES)/pad_ring.json \
	  > $(PAD_RULES)/clip.log 2>&1 || { cat $(PAD_RULES)/clip.log; exit 1; }; \
	clipped=$$(date +%s); \
	timeout $(PAD_RULES_TIMEOUT) klayout -b -r $(EXTRA_RULES_DECK) -rd input=$(abspath $(PAD_RULES))/pad_ring.gds \
	  -rd topcell=pad_ring -rd report=$(abspath $(PAD_RULES))/maximal.lyrdb -rd log=$(abspath $(PAD_RULES))/maximal.log \
	  -rd threads=$$(( $(THREADS) < 4 ? $(THREADS) : 4 )) -rd run_mode=flat > $(PAD_RULES)/rules.log 2>&1; \
	status=$$?; finished=$$(date +%s); \
	echo "clip $$(( clipped - start )) s, rules $$(( finished - clipped )) s, exit $$status" > $(PAD_RULES)/time.txt; \
	cat $(PAD_RULES)/clip.log $(PAD_RULES)/time.txt; \
	test $$status -eq 0 || { tail -5 $(PAD_RULES)/rules.log; exit 1; }
	$(PAD_RULES_SUMMARY) $(PAD_RULES)/rules.log $(PAD_RULES)/maximal.lyrdb --geometry $(PAD_RULES)/pad_ring.json \
	  --gds $(PAD_RULES)/pad_ring.gds --clean $(PAD_RULES_CLEAN) | tee $(PAD_RULES)/counts.txt; test $${PIPESTATUS[0]} -eq 0

# A finished run with one Pad.d1R marker at the west end of the south row and one NW.a marker at the inner cut
# must be summed up in the right places, and the same run must fail with its last line cut off, with a garbled
# rule line, and when Pad.d1R is required to be clean. The test reads the base top from before the pad frame
# stage, which CI builds, and whose south bond pads stand at y = 70 um.
PAD_RULES_TEST := $(PAD_RULES)/test
PAD_RULES_TEST_SUMMARY = $(PYTHON_EXE) scripts/pad_rules.py --def $(abspath $(TOP)/base/elbe_top.def) --lef $(PAD_RULES_LEFS) \
  --band $(PAD_RULES_BAND)
PAD_RULES_STAMP := 2026-01-01 00:00:00 +0000: Memory Usage (1000K) :

test-pad-rules: scripts/pad_rules.py scripts/extra_rules.py
	rm -rf $(PAD_RULES_TEST)
	mkdir -p $(PAD_RULES_TEST)
	printf '%s\n' '{"source": "test", "top": "pad_ring", "core": [180, 180, 2820, 3272], "margin": -140,' \
	  '"nearest_pad_to_core": 40}' > $(PAD_RULES_TEST)/pad_ring.json
	printf '%s\n' '$(PAD_RULES_STAMP) Klayout will use 4 thread(s)' 'Rule NW.a: 1 error(s)' 'Rule Pad.d1R: 1 error(s)' \
	  'Number of DRC errors for maximum rule set: 2' \
	  '$(PAD_RULES_STAMP) KLayout DRC run for maximum ruleSet completed in 1.0 seconds' > $(PAD_RULES_TEST)/finished.log
	printf '%s\n' '<?xml version="1.0"?>' '<report-database><categories>' \
	  '<category><name>NW.a</name></category><category><name>Pad.d1R</name></category></categories>' \
	  '<top-cell>pad_ring</top-cell><items>' \
	  "<item><category>'Pad.d1R'</category><cell>pad_ring</cell><multiplicity>1</multiplicity>" \
	  '<values><value>edge-pair: (707.135,137.86;772.86,137.86)/(780.553,146;699.442,146)</value></values></item>' \
	  "<item><category>'NW.a'</category><cell>pad_ring</cell><multiplicity>1</multiplicity>" \
	  '<values><value>polygon: (400,170;400,175;410,175;410,170)</value></values></item>' \
	  '</items></report-database>' > $(PAD_RULES_TEST)/report.lyrdb
	$(PAD_RULES_TEST_SUMMARY) $(PAD_RULES_TEST)/finished.log $(PAD_RULES_TEST)/report.lyrdb \
	  --geometry $(PAD_RULES_TEST)/pad_ring.json > $(PAD_RULES_TEST)/finished.out
	grep -Eq '^NW.a +1 +0 +1$$' $(PAD_RULES_TEST)/finished.out
	grep -Eq '^IO_BOND_u_pad_upload_data_0.u_cell +south +upload_data\[0\] +1$$' $(PAD_RULES_TEST)/finished.out
	grep -Eq '^south +sg13g2_IOPad\S+ +- +8.140 +1 +1$$' $(PAD_RULES_TEST)/finished.out
	head -n -1 $(PAD_RULES_TEST)/finished.log > $(PAD_RULES_TEST)/short.log
	! $(PAD_RULES_TEST_SUMMARY) $(PAD_RULES_TEST)/short.log $(PAD_RULES_TEST)/report.lyrdb \
	  --geometry $(PAD_RULES_TEST)/pad_ring.json > $(PAD_RULES_TEST)/short.out
	grep -q 'PAD RULES ERROR: .* shows no finished run (2 rule counts printed)' $(PAD_RULES_TEST)/short.out
	sed 's/^Rule NW.a: 1 error(s)/Rule NW.a: one error(s)/' $(PAD_RULES_TEST)/finished.log > $(PAD_RULES_TEST)/garbled.log
	! $(PAD_RULES_TEST_SUMMARY) $(PAD_RULES_TEST)/garbled.log $(PAD_RULES_TEST)/report.lyrdb \
	  --geometry $(PAD_RULES_TEST)/pad_ring.json > $(PAD_RULES_TEST)/garbled.out
	grep -q 'PAD RULES ERROR: .*:2: line not understood' $(PAD_RULES_TEST)/garbled.out
	! $(PAD_RULES_TEST_SUMMARY) $(PAD_RULES_TEST)/finished.log $(PAD_RULES_TEST)/report.lyrdb \
	  --geometry $(PAD_RULES_TEST)/pad_ring.json --clean Pad.d1R > $(PAD_RULES_TEST)/clean.out
	grep -q 'PAD RULES FAIL: markers in the ring for Pad.d1R (1)' $(PAD_RULES_TEST)/clean.out

# PAD ABUTMENTS
# The sign-off DRC takes the kit's I/O cells as black boxes, so it never holds the shapes of one cell
# against those of the cell it abuts. This check cuts a window round every shared edge of two cells of
# the pad ring (pads, fillers, corners) out of the die GDS, flat: PAD_ABUTMENTS_REACH across the edge
# and PAD_ABUTMENTS_EXTEND past its two ends. The kit's main deck and its maximal deck both run on it,
# since the maximal deck leaves out some rules of the main one, the contact spacing Cnt.b among them.
# Markers within PAD_ABUTMENTS_BAND of a window's cut edge are made by the cut and are counted apart.
# Every cell of the ring also runs alone, from the same GDS, and a window's marker that stands where
# its cell has the same marker alone is listed under that cell. Any other marker fails the check, and
# so does a ring of cells that does not close.
.PHONY: pad-abutments test-pad-abutments

PAD_ABUTMENTS := build/pad_abutments
PAD_ABUTMENTS_GDS ?= $(DIE_GDS)
KIT_MAIN_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
PAD_ABUTMENTS_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
PAD_ABUTMENTS_REACH := 10
PAD_ABUTMENTS_EXTEND := 10
PAD_ABUTMENTS_BAND := 3
PAD_ABUTMENTS_CLIP = $(PYTHON_EXE) scripts/pad_abutments.py clip --lef $(PAD_ABUTMENTS_LEF) \
  --reach $(PAD_ABUTMENTS_REACH) --extend $(PAD_ABUTMENTS_EXTEND)
# $(call pad_abutments_summary,DIR,PREFIX OF THE CLIP'S LOGS)
pad_abutments_summary = $(PYTHON_EXE) scripts/pad_abutments.py summary --geometry $(1)/clip.json --band $(PAD_ABUTMENTS_BAND) \
  --main-log $(1)/$(2)clip_main.out --main-report $(1)/clip_main.lyrdb \
  --maximal-log $(1)/$(2)clip_maximal.out --maximal-report $(1)/clip_maximal.lyrdb --places $(1)/alone.json \
  --alone-main-log $(1)/alone_main.out --alone-main-report $(1)/alone_main.lyrdb \
  --alone-maximal-log $(1)/alone_maximal.out --alone-maximal-report $(1)/alone_maximal.lyrdb

# $(call kit_deck,DIR,STEM,DECK,NAME): one deck flat on DIR/STEM.gds, four threads, in the background
kit_deck = klayout -b -r $(3) -rd input=$(abspath $(1))/$(2).gds -rd topcell=pad_abutments \
  -rd report=$(abspath $(1))/$(2)_$(4).lyrdb -rd log=$(abspath $(1))/$(2)_$(4).log -rd run_mode=flat -rd threads=4 \
  > $(1)/$(2)_$(4).out 2>&1 & pids="$$pids $$!";

# Both decks on the windows and on the cells alone, two runs at a time; each must exit 0.
define kit_decks
	start=$$(date +%s); status=0; \
	pids=; $(call kit_deck,$(1),clip,$(KIT_MAIN_DECK),main) $(call kit_deck,$(1),clip,$(EXTRA_RULES_DECK),maximal) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	pids=; $(call kit_deck,$(1),alone,$(KIT_MAIN_DECK),main) $(call kit_deck,$(1),alone,$(EXTRA_RULES_DECK),maximal) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "decks $$(( $$(date +%s) - start )) s, exit status $$status" | tee $(1)/time.txt; test $$status -eq 0
endef

pad-abutments: $(abspath $(PAD_ABUTMENTS_GDS)) $(KIT_MAIN_DECK) $(EXTRA_RULES_DECK) scripts/pad_abutments.py scripts/extra_rules.py
	rm -rf $(PAD_ABUTMENTS)
	mkdir -p $(PAD_ABUTMENTS)
	$(PAD_ABUTMENTS_CLIP) $(PAD_ABUTMENTS_GDS) --top elbe_top --ring --out $(PAD_ABUTMENTS)/clip.gds \
	  --geometry $(PAD_ABUTMENTS)/clip.json | tee $(PAD_ABUTMENTS)/clip.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) scripts/pad_abutments.py alone --geometry $(PAD_ABUTMENTS)/clip.json --out $(PAD_ABUTMENTS)/alone.gds \
	  --places $(PAD_ABUTMENTS)/alone.json
	$(call kit_decks,$(PAD_ABUTMENTS))
	$(call pad_abutments_summary,$(PAD_ABUTMENTS)) | tee $(PAD_ABUTMENTS)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# Rows of the kit's cells: an IOVdd pad abutting an IOVss pad, which breaks Cnt.b; the same pads with
# the narrowest filler on each side; and an InOut30mA pad, whose clamp holds Metal1 pin shapes off
# the grid at 0.9 um from its edge. The check must fail at the one abutment of IOVdd and IOVss, list
# the InOut30mA pad's own markers under that cell, and fail on a log cut short, on a garbled rule line
# and on an open ring.
PAD_ABUTMENTS_TEST := $(PAD_ABUTMENTS)/test
PAD_ABUTMENTS_ROWS := sg13g2_IOPadIn,sg13g2_IOPadIOVdd,sg13g2_IOPadIOVss,sg13g2_IOPadIn \
  sg13g2_IOPadIn,sg13g2_Filler200,sg13g2_IOPadIOVdd,sg13g2_Filler200,sg13g2_IOPadIOVss,sg13g2_Filler200,sg13g2_IOPadIn \
  sg13g2_IOPadIn,sg13g2_IOPadInOut30mA

test-pad-abutments: $(KIT_MAIN_DECK) $(EXTRA_RULES_DECK) scripts/pad_abutments.py scripts/extra_rules.py
	rm -rf $(PAD_ABUTMENTS_TEST)
	mkdir -p $(PAD_ABUTMENTS_TEST)
	$(PYTHON_EXE) scripts/pad_abutments.py case $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	  $(PAD_ABUTMENTS_ROWS) --lef $(PAD_ABUTMENTS_LEF) --out $(PAD_ABUTMENTS_TEST)/case.gds
	! $(PAD_ABUTMENTS_CLIP) $(PAD_ABUTMENTS_TEST)/case.gds --top case --ring --out $(PAD_ABUTMENTS_TEST)/ring.gds \
	  --geometry $(PAD_ABUTMENTS_TEST)/ring.json > $(PAD_ABUTMENTS_TEST)/ring.out
	grep -q 'PAD ABUTMENTS ERROR: the 13 I/O cells have 10 abutments, not one closed ring' $(PAD_ABUTMENTS_TEST)/ring.out
	$(PAD_ABUTMENTS_CLIP) $(PAD_ABUTMENTS_TEST)/case.gds --top case --out $(PAD_ABUTMENTS_TEST)/clip.gds \
	  --geometry $(PAD_ABUTMENTS_TEST)/clip.json
	$(PYTHON_EXE) scripts/pad_abutments.py alone --geometry $(PAD_ABUTMENTS_TEST)/clip.json --out $(PAD_ABUTMENTS_TEST)/alone.gds \
	  --places $(PAD_ABUTMENTS_TEST)/alone.json
	$(call kit_decks,$(PAD_ABUTMENTS_TEST))
	! $(call pad_abutments_summary,$(PAD_ABUTMENTS_TEST)) > $(PAD_ABUTMENTS_TEST)/case.out
	cat $(PAD_ABUTMENTS_TEST)/case.out
	grep -Eq '^  main Cnt.b: [0-9]+ markers at the abutment sg13g2_IOPadIOVdd \| sg13g2_IOPadIOVss, edge \(160.0, 0.0, 160.0, 180.0\)$$' \
	  $(PAD_ABUTMENTS_TEST)/case.out
	test $$(grep -c '^  [a-z]* .*: [0-9]* markers at the abutment' $(PAD_ABUTMENTS_TEST)/case.out) -eq 1
	grep -q '^PAD ABUTMENTS FAIL: [0-9]* markers away from the cut edges, at 1 abutments$$' $(PAD_ABUTMENTS_TEST)/case.out
	grep -Eq '^  main metal1_pin_Offgrid: [0-9]+ markers that sg13g2_IOPadInOut30mA gives alone$$' $(PAD_ABUTMENTS_TEST)/case.out
	head -n -1 $(PAD_ABUTMENTS_TEST)/clip_main.out > $(PAD_ABUTMENTS_TEST)/short.clip_main.out
	cp $(PAD_ABUTMENTS_TEST)/clip_maximal.out $(PAD_ABUTMENTS_TEST)/short.clip_maximal.out
	! $(call pad_abutments_summary,$(PAD_ABUTMENTS_TEST),short.) > $(PAD_ABUTMENTS_TEST)/short.out
	grep -q 'PAD ABUTMENTS ERROR: .* shows no finished run of the main deck' $(PAD_ABUTMENTS_TEST)/short.out
	cp $(PAD_ABUTMENTS_TEST)/clip_main.out $(PAD_ABUTMENTS_TEST)/garbled.clip_main.out
	sed 's/^\(Rule [^:]*\): 0 error(s)/\1: none/' $(PAD_ABUTMENTS_TEST)/clip_maximal.out > $(PAD_ABUTMENTS_TEST)/garbled.clip_maximal.out
	! $(call pad_abutments_summary,$(PAD_ABUTMENTS_TEST),garbled.) > $(PAD_ABUTMENTS_TEST)/garbled.out
	grep -q 'PAD ABUTMENTS ERROR: .*:[0-9]*: line not understood' $(PAD_ABUTMENTS_TEST)/garbled.out
