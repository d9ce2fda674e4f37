# SPARE CELLS
# The spare plan of each level, held to its record from the floorplan, on the
# placed and the routed layout. The record and the placed DEF are written by
# their stages with the database.
SPARE_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_spares.tcl
spare_check = CHECK_PLAN=$(1) CHECK_STAGE=$(2) $(SPARE_CHECK)

$(TILE_DIR)/spares.csv: $(TILE_DIR)/1_floorplan.odb ;
$(TOP_DIR)/spares.csv: $(TOP_DIR)/1_floorplan.odb ;
$(TILE_DIR)/2_place.def: $(TILE_DIR)/2_place.odb ;
$(TOP_DIR)/2_place.def: $(TOP_DIR)/2_place.odb ;

.PHONY: check-spares-tile-placed check-spares-tile check-spares-top-placed check-spares-top
check-spares-tile-placed: private CHECK = $(call spare_check,$(TILE_DIR)/spares.csv,placed)
check-spares-tile-placed: $(TILE_DIR)/2_place.def $(TILE_DIR)/spares.csv
	$(call run_check,edi_tile,$(TILE_DIR)/2_place.def,,$(TILE_DIR)/check_spares_placed.log)

check-spares-tile: private CHECK = $(call spare_check,$(TILE_DIR)/spares.csv,routed)
check-spares-tile: $(TILE_DIR)/6_final.def $(TILE_DIR)/spares.csv
	$(call run_check,edi_tile,$(TILE_DIR)/6_final.def,,$(TILE_DIR)/check_spares.log)

check-spares-top-placed: private CHECK = $(call spare_check,$(TOP_DIR)/spares.csv,placed)
check-spares-top-placed: $(TOP_DIR)/2_place.def $(TOP_DIR)/spares.csv
	$(call run_check,edi_top,$(TOP_DIR)/2_place.def,$(TILE_VIEWS)/edi_tile.lef,$(TOP_DIR)/check_spares_placed.log)

check-spares-top: private CHECK = $(call spare_check,$(TOP_DIR)/spares.csv,routed)
check-spares-top: $(TOP_DIR)/6_final.def $(TOP_DIR)/spares.csv
	$(call run_check,edi_top,$(TOP_DIR)/6_final.def,$(TOP_TILE_VIEWS)/edi_tile.lef,$(TOP_DIR)/check_spares.log)

# SPARE MAPS
# One row per spare and tie cell of the routed level, for metal-only fixes.
TILE_SPARE_MAP = $(TILE_DIR)/edi_tile_spares.csv
TOP_SPARE_MAP = $(TOP_DIR)/edi_top_spares.csv
SPARE_MAP = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/spare_map.tcl

# run_spare_map level, DEF, extra LEFs, CSV. After a metal-only ECO,
# TOP_SPARE_MAP_USED names the ECO's record of used spares.
TOP_SPARE_MAP_USED ?=
define run_spare_map
	@$(call check_env,$(1),$(2),$(3)) MAP_OUT=$(4).new MAP_USED=$(5) $(SPARE_MAP) > $(4:.csv=.log) 2>&1 \
	  && mv -f $(4).new $(4) || { rm -f $(4).new; tail -5 $(4:.csv=.log); exit 1; }
	@grep -E '^(PASS|FAIL)' $(4:.csv=.log)
endef

$(TILE_SPARE_MAP): $(TILE_DIR)/6_final.def scripts/spare_map.tcl
	$(call run_spare_map,edi_tile,$<,,$@)

$(TOP_SPARE_MAP): $(TOP_DIR)/6_final.def $(TOP_TILE_VIEWS)/edi_tile.lef scripts/spare_map.tcl $(TOP_SPARE_MAP_USED)
	$(call run_spare_map,edi_top,$<,$(TOP_TILE_VIEWS)/edi_tile.lef,$@,$(TOP_SPARE_MAP_USED))

.PHONY: spare-maps
spare-maps: $(TILE_SPARE_MAP) $(TOP_SPARE_MAP)
