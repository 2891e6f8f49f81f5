# PICTURES
# Drawn from the final layouts of both levels. No prerequisites: the target never starts the layout
# flow, and a missing layout fails it.
.PHONY: pictures test-pictures

PICTURES := build/pictures
PICTURE_PAIR_DEF ?= $(PAIR)/final/channel_pair.def
PICTURE_TOP_DEF ?= $(TOP_FINAL)/elbe_top.def
PICTURE_NAMES := channel_pair channel_pair_density die elbe_top_density metal
PICTURE_RUN = QT_QPA_PLATFORM=offscreen timeout 600 $(PICTURE_EXE) -gui -exit -no_init -no_splash -threads 2

# $(call draw_pictures,LEFS,DEF,LAYOUT PICTURE,DENSITY PICTURE)
# The layout is checksummed before and after drawing, so that a rebuild during the run is caught.
define draw_pictures
	sha256sum $(2) $(filter build/%,$(1)) > $(PICTURES)/$(3).drawn
	PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_LAYOUT=$(PICTURES)/$(3).png PICTURE_DENSITY=$(PICTURES)/$(4).png \
	  $(PICTURE_RUN) scripts/pictures.tcl > $(PICTURES)/$(3).log 2>&1 || { tail -5 $(PICTURES)/$(3).log; false; }
	sha256sum --quiet --check $(PICTURES)/$(3).drawn || { echo "$(2) changed while it was drawn"; false; }
	test -s $(PICTURES)/$(3).png && test -s $(PICTURES)/$(4).png
	cp $(PICTURES)/$(3).drawn $(PICTURES)/$(4).source
	mv $(PICTURES)/$(3).drawn $(PICTURES)/$(3).source
endef

# The committed copies have a palette of 256 colours without dithering and no time stamp, so that the
# same layout gives the same file.
pictures:
	@for file in $(PICTURE_PAIR_DEF) $(PICTURE_TOP_DEF) $(PAIR_NETLIST_LEFS) $(TOP_NETLIST_LEFS); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	mkdir -p $(PICTURES) doc/images
	rm -f $(foreach name,$(PICTURE_NAMES),$(PICTURES)/$(name).png $(PICTURES)/$(name).source)
	$(call draw_pictures,$(PAIR_NETLIST_LEFS),$(PICTURE_PAIR_DEF),channel_pair,channel_pair_density)
	$(call draw_pictures,$(TOP_NETLIST_LEFS),$(PICTURE_TOP_DEF),die,elbe_top_density)
	sha256sum $(PICTURE_TOP_DEF) > $(PICTURES)/metal.drawn
	PICTURE_LEFS="$(TOP_NETLIST_LEFS)" PICTURE_DEF=$(PICTURE_TOP_DEF) PICTURE_PAD=u_pad_vdd_north_1 \
	  PICTURE_LAYOUT=$(PICTURES)/metal.png $(PICTURE_RUN) scripts/metal_picture.tcl > $(PICTURES)/metal.log 2>&1 \
	  || { tail -5 $(PICTURES)/metal.log; false; }
	grep '^METAL PICTURE' $(PICTURES)/metal.log
	sha256sum --quiet --check $(PICTURES)/metal.drawn && test -s $(PICTURES)/metal.png
	mv $(PICTURES)/metal.drawn $(PICTURES)/metal.source
	@for name in $(PICTURE_NAMES); do \
	  convert $(PICTURES)/$$name.png +dither -colors 256 -set comment "Drawn by scripts/pictures.tcl (make pictures)" \
	    -define png:exclude-chunks=date,time PNG8:doc/images/$$name.png || exit 1; \
	  echo "doc/images/$$name.png $$(identify -format '%wx%h' doc/images/$$name.png) $$(stat -c %s doc/images/$$name.png) bytes from:"; \
	  sed 's/^/  /' $(PICTURES)/$$name.source; \
	done

test-pictures:
	mkdir -p $(PICTURES)
	! $(MAKE) --no-print-directory pictures PICTURE_PAIR_DEF=$(PICTURES)/missing.def > $(PICTURES)/test.log 2>&1
	grep -q "missing $(PICTURES)/missing.def" $(PICTURES)/test.log
	@echo "missing layout caught"
