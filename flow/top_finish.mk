# ============================================================================
# top_finish.mk : top clock trees, routing, GDS and sign-off
# ============================================================================

TOP_CLOSURE  := flow/iseq_top/closure.tcl constraints/iseq_top/flow_tree.sdc \
                constraints/iseq_top/scan_enable.sdc constraints/iseq_top/capture_clock.sdc

.PHONY: top-tree top-cts top-route top-eco top-final top-signoff
top-cts:          $(TOP_DIR)/7_cts.odb
top-tree:         $(TOP_DIR)/7_1_tree.odb
top-route:        $(TOP_DIR)/8_0_route.odb
top-eco:          $(TOP_DIR)/8_route.odb
top-final:        $(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.png

$(eval $(call content_stamp,top_tree,flow/iseq_top/cts.tcl flow/iseq_top/clock_reports.tcl $(filter-out %/flow_tree.sdc %/scan_enable.sdc %/capture_clock.sdc,$(TOP_CLOSURE)) $(TOP_FLOW)))
$(eval $(call content_stamp,top_cts,flow/iseq_top/cts_repair.tcl flow/iseq_top/clock_reports.tcl $(TOP_CLOSURE) $(TOP_FLOW)))
$(eval $(call content_stamp,top_route,flow/route.tcl $(TOP_CLOSURE) $(TOP_FLOW)))
$(eval $(call content_stamp,top_eco,flow/iseq_top/eco_extract.tcl flow/iseq_top/eco.tcl flow/iseq_top/hold_branch.tcl constraints/iseq_top/flow_eco.sdc \
  constraints/iseq_top/slice_view_derates.sdc flow/iseq_top/clock_reports.tcl $(TOP_CLOSURE) $(TOP_FLOW)))
$(eval $(call content_stamp,top_finish,flow/finish.tcl $(TOP_CLOSURE) $(TOP_FLOW)))

$(TOP_DIR)/7_1_tree.odb: $(TOP_DIR)/6_place.odb $(SLICE_LIBS) $(SLICE_INSERTION) $(call stamp,top_tree)
	$(call openroad_stage,iseq_top,flow/iseq_top/cts.tcl,$(TOP_SDC))

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/7_1_tree.odb $(call stamp,top_cts)
	$(call openroad_stage,iseq_top,flow/iseq_top/cts_repair.tcl,$(TOP_SDC))

$(TOP_DIR)/8_0_route.odb: $(TOP_DIR)/7_cts.odb $(call stamp,top_route)
	$(call openroad_stage,iseq_top,flow/route.tcl,$(TOP_SDC))
	mv $(TOP_DIR)/8_route.odb $@

# The ECO stage repairs the routed top on its extracted parasitics, in a
# session after the extraction's. Where detailed routing finds a pin
# without an access point (DRT-1231), the stage runs again with that pin's
# nets routed again too, up to ECO_TRIES times.
ECO_TRIES    := 6
$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_0_route.odb $(call stamp,top_eco)
	DESIGN=iseq_top BUILD_DIR=$(abspath $(TOP_DIR)) $(OPENROAD) flow/iseq_top/eco_extract.tcl \
	  2>&1 | tee $(TOP_DIR)/8_1_extract.log
	rm -f $@ $(TOP_DIR)/8_1_eco_retry_pins.txt
	for try in $$(seq $(ECO_TRIES)); do \
	  if DESIGN=iseq_top BUILD_DIR=$(abspath $(TOP_DIR)) SDC_FILE=$(abspath $(TOP_SDC)) \
	       ECO_RETRY_PINS=$(abspath $(TOP_DIR))/8_1_eco_retry_pins.txt \
	       $(OPENROAD) flow/iseq_top/eco.tcl 2>&1 | tee $(TOP_DIR)/8_1_eco_$$try.log; then break; fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(TOP_DIR)/8_1_eco_$$try.log); \
	  if [ -z "$$pins" ]; then echo "ECO stage failed in try $$try"; exit 1; fi; \
	  echo "$$pins" >> $(TOP_DIR)/8_1_eco_retry_pins.txt; \
	done
	test -f $@

$(TOP_DIR)/9_final.odb $(TOP_DIR)/9_final.def $(TOP_DIR)/9_final.v $(TOP_DIR)/9_final.spef &: \
  $(TOP_DIR)/8_route.odb $(call stamp,top_finish)
	$(call openroad_stage,iseq_top,flow/finish.tcl,$(TOP_SDC))

$(TOP_DIR)/klayout.lyt: $(LAYOUT_LEFS) $(VIEWS_DIR)/iseq_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) $(VIEWS_DIR)/iseq_slice.lef --reference-dir $(TOP_DIR)

# Each slice instance takes the routed slice's own layout.
$(TOP_DIR)/9_final.gds: $(TOP_DIR)/9_final.def $(TOP_DIR)/klayout.lyt $(SLICE_DIR)/9_final.gds
	GDS_ALLOW_EMPTY="fakeram_.*" klayout -zz -rd design_name=iseq_top \
	  -rd in_def=$< -rd in_files="$(SLICE_GDS) $(SLICE_DIR)/9_final.gds" -rd seal_file="" \
	  -rd layer_map="" -rd tech_file=$(TOP_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/9_final_gds.log

$(TOP_DIR)/9_final.png: $(TOP_DIR)/9_final.def $(call stamp,slice_image)
	klayout -zz -r scripts/layout_image.py -rd def=$< -rd png=$@ \
	  -rd lefs="$(LAYOUT_LEFS) $(abspath $(VIEWS_DIR))/iseq_slice.lef" -rd width=400 -rd routed=1

# Whole sign-off run, on the routed slice's views
top-signoff: $(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.odb $(SLICE_VIEWS) top-bumps
	signoff run signoff/iseq_top.toml --out $(TOP_DIR)/signoff -j $(THREADS) $(RECORD) \
	  2>&1 | tee $(TOP_DIR)/signoff.log

# Bump feed points of the top grid for IR, one file a parity. The committed
# copies in signoff/ must equal these.
.PHONY: top-bumps
top-bumps: $(TOP_DIR)/iseq_top_bumps_even.toml $(TOP_DIR)/iseq_top_bumps_odd.toml

$(TOP_DIR)/iseq_top_bumps_%.toml: $(TOP_DIR)/4_pdn.odb scripts/bump_sources.tcl
	DATABASE=$< PARITY=$* OUTPUT=$@ $(OPENROAD) scripts/bump_sources.tcl
