# ============================================================================
# flat.mk   Flat timing and clock report targets
# ============================================================================

FLAT_BUILD   ?= $(or $(BUILD),build)
FLAT_FLOW    ?= $(FLAT_BUILD)/flow
FLAT_SIGNOFF ?= $(FLAT_BUILD)/signoff
FLAT_DIR     ?= $(FLAT_BUILD)/scripts_flat
FLAT_DEBUG   ?= 0
FLAT_TIMEOUT ?= 3600

FLAT_TILES   := u_tile_0 u_tile_1 u_tile_2 u_tile_3
FLAT_MODES   := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

flat_results = $(FLAT_FLOW)/$1/results/ihp-sg13g2/$1/base
flat_latest  = $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(call flat_results,$1)/$(stage).odb)))

# ============================================================================
# Liberty views
# ============================================================================
# The kit has no SRAM view at -40 C. The fast corner takes the -55 C view,
# as the flow does.
FLAT_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist
FLAT_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
FLAT_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C

flat_liberty = $(FLAT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$1.lib \
               $(foreach name,$(FLAT_SRAMS),$(FLAT_KIT)/sg13g2_sram/lib/$(name)_$(FLAT_SRAM_CORNER_$1).lib)

# ============================================================================
# Netlists, parasitics and databases
# ============================================================================
# A sign-off run reads exactly the files of the two sign-off runs and the
# databases that they judged. A debug run (FLAT_DEBUG=1) writes both
# netlists from databases: the tile's final one by default, with its flow
# SPEF serving both corners, and the top's at any stage, read without
# parasitics unless FLAT_TOP_SPEF names a file. The tile's 6_final.v is
# not used, because it leaves out the antenna diodes that 6_final.spef
# connects.
flat_debug_inputs := FLAT_TOP_ODB FLAT_TILE_ODB FLAT_TOP_SPEF FLAT_TILE_SPEF
flat_given        := $(foreach name,$(flat_debug_inputs) FLAT_TOP_NETLIST FLAT_TILE_NETLIST,\
                       $(if $(filter command environment,$(firstword $(origin $(name)))),$(name)))
flat_refused       = $(strip $(filter-out $(if $(filter 1,$(FLAT_DEBUG)),$(flat_debug_inputs)),$(flat_given)))

ifeq ($(FLAT_DEBUG),1)
FLAT_TOP_ODB      ?= $(call flat_latest,vtx_top)
FLAT_TILE_ODB     ?= $(call flat_results,vtx_tile)/6_final.odb
FLAT_TILE_SPEF    ?= $(call flat_results,vtx_tile)/6_final.spef
override FLAT_TOP_NETLIST  := $(FLAT_DIR)/vtx_top.v
override FLAT_TILE_NETLIST := $(FLAT_DIR)/vtx_tile.v
flat_top_spef      = $(FLAT_TOP_SPEF)
flat_tile_spef     = $(FLAT_TILE_SPEF)
CLOCK_ODB_vtx_top  = $(FLAT_TOP_ODB)
CLOCK_ODB_vtx_tile = $(FLAT_TILE_ODB)
else
override FLAT_TOP_NETLIST  := $(FLAT_SIGNOFF)/vtx_top/layout/final.v
override FLAT_TILE_NETLIST := $(FLAT_SIGNOFF)/vtx_tile/layout/final.v
flat_top_spef      = $(FLAT_SIGNOFF)/vtx_top/parasitics/$1.spef
flat_tile_spef     = $(FLAT_SIGNOFF)/vtx_tile/parasitics/$1.spef
CLOCK_ODB_vtx_top  = $(call flat_results,vtx_top)/6_final.odb
CLOCK_ODB_vtx_tile = $(call flat_results,vtx_tile)/6_final.odb
endif

# Keep-out around each macro and tile, as the block's flow cuts it
flat_halo = $(or $(word 1,$(shell sed -n 's/^export *MACRO_PLACE_HALO *= *//p' flow/$1/config.mk)),0)

# ============================================================================
# Sessions
# ============================================================================
# Inputs refused before any session starts, and the netlists of a debug run
define flat_netlist
NETLIST_ODB=$3 NETLIST_FILE=$4 timeout $(FLAT_TIMEOUT) openroad -exit -no_splash -threads 1 \
  scripts/netlist.tcl > $(FLAT_DIR)/netlist_$(notdir $(basename $4)).log 2>&1 && [ -s $4 ] \
  || { echo "$1: no netlist from $3, see $(FLAT_DIR)/netlist_$(notdir $(basename $4)).log" ; echo "$2 FAIL" ; exit 1 ; }
endef

define flat_refuse
case "$(FLAT_DEBUG)" in 0|1) ;; *) echo "$1: FLAT_DEBUG must be 0 or 1" ; echo "$2 FAIL" ; exit 1 ;; esac ; \
if [ -n "$(flat_refused)" ] ; then \
  echo "$1: $(flat_refused) can't be given to $(if $(filter 1,$(FLAT_DEBUG)),a debug run (it writes the netlists),a sign-off run)" ; \
  echo "$2 FAIL" ; exit 1 ; fi ; \
if [ "$(FLAT_DEBUG)" = 1 ] ; then \
  for database in "$(FLAT_TOP_ODB)" "$(FLAT_TILE_ODB)" ; do \
    [ -f "$$database" ] || { echo "$1: no database '$$database' for a debug run" ; echo "$2 FAIL" ; exit 1 ; } ; \
  done ; \
  $(call flat_netlist,$1,$2,$(FLAT_TILE_ODB),$(FLAT_TILE_NETLIST)) ; \
  $(call flat_netlist,$1,$2,$(FLAT_TOP_ODB),$(FLAT_TOP_NETLIST)) ; \
fi
endef

# One session: mode $1, corner $2, script $3, log $4. A session that does not
# end by itself, such as a crash or a time-out, has its exit status added
# to its log.
define flat_session
FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SDC=constraints/vtx_top_$1.sdc \
FLAT_LIBERTY="$(strip $(call flat_liberty,$2))" \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
FLAT_TOP_SPEF=$(call flat_top_spef,$2) FLAT_TILE_SPEF=$(call flat_tile_spef,$2) \
FLAT_TILES="$(FLAT_TILES)" FLAT_DEBUG=$(FLAT_DEBUG) \
  timeout $(FLAT_TIMEOUT) sta -no_splash -threads 1 -exit $3 > $4 2>&1 \
  || { status=$$? ; [ $$status -le 1 ] \
       || echo "session ended with exit status $$status, 124 being the time-out of $(FLAT_TIMEOUT) s" >> $4 ; }
endef

# Each log's result line, else the note of a session that did not end by
# itself, else its last line of the script, else its last line
define flat_show
for log in $1 ; do \
  last=$$(tail -n 1 $$log) ; \
  line=$$(grep -E '^$2: result ' $$log | tail -n 1 || true) ; \
  case "$$last" in "session ended"*) line="$$last" ;; esac ; \
  [ -n "$$line" ] || line=$$(grep -E '^($2: |Error)' $$log | tail -n 1 || true) ; \
  line=$${line:-$$last} ; \
  case "$$line" in "$2: result "*) echo "$$line" ;; *) echo "$2: $$(basename $$log .log): $${line#$2: }" ;; esac ; \
done
endef

# ============================================================================
# Targets
# ============================================================================
# Both targets take one lock, so that no more than two OpenSTA sessions on
# the whole top run at a time. The two modes of a corner run side by side.
# A session counts only when the verdict line of the script ends its log.
# A debug run ends with FLAT DEBUG or CLOCK DEBUG and still fails, because
# its inputs are not those of sign-off.
.PHONY: flat-timing clock-report

FLAT_LOGS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner).log))

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@exec 9> $(FLAT_DIR)/sessions.lock ; flock 9 ; \
	$(call flat_refuse,flat,FLAT) ; \
	rm -f $(FLAT_LOGS) ; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(foreach mode,$(FLAT_MODES),\
	    ( $(call flat_session,$(mode),$(corner),scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).log) ) & ) \
	  wait ; ) \
	$(call flat_show,$(FLAT_LOGS),flat) ; \
	ends=$$(for log in $(FLAT_LOGS) ; do tail -n 1 $$log ; done | sort -u) ; \
	if [ "$$ends" = "FLAT PASS" ] ; then echo "FLAT PASS" ; \
	elif [ "$$ends" = "FLAT DEBUG" ] ; then echo "FLAT DEBUG, no verdict on debug inputs" ; exit 1 ; \
	else echo "FLAT FAIL" ; exit 1 ; fi

CLOCK_LOGS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clock_$(corner).log)

clock-report:
	@mkdir -p $(FLAT_DIR)
	@exec 9> $(FLAT_DIR)/sessions.lock ; flock 9 ; \
	$(call flat_refuse,clock,CLOCK) ; \
	rm -f $(CLOCK_LOGS) $(FLAT_DIR)/clock_utilization.log ; \
	( CLOCK_LEVELS="vtx_tile $(CLOCK_ODB_vtx_tile) $(call flat_halo,vtx_tile) \
	                vtx_top $(CLOCK_ODB_vtx_top) $(call flat_halo,vtx_top)" \
	  timeout $(FLAT_TIMEOUT) openroad -exit -no_splash -threads 1 scripts/clock_report.tcl \
	  > $(FLAT_DIR)/clock_utilization.log 2>&1 \
	  || { status=$$? ; [ $$status -le 1 ] \
	       || echo "session ended with exit status $$status, 124 being the time-out of $(FLAT_TIMEOUT) s" \
	          >> $(FLAT_DIR)/clock_utilization.log ; } ) & \
	$(foreach corner,$(FLAT_CORNERS),\
	  ( $(call flat_session,func,$(corner),scripts/clock_report.tcl,$(FLAT_DIR)/clock_$(corner).log) ) & ) \
	wait ; \
	grep -E '^clock: ' $(FLAT_DIR)/clock_utilization.log || true ; \
	case "$$(tail -n 1 $(FLAT_DIR)/clock_utilization.log)" in clock:*|CLOCK*) ;; \
	  *) echo "clock_utilization: $$(tail -n 1 $(FLAT_DIR)/clock_utilization.log)" ;; esac ; \
	for log in $(CLOCK_LOGS) ; do \
	  if grep -q '^clock: figures' $$log ; then sed -n '/^clock: figures/,$$ { /^clock: \|^session ended/p }' $$log ; \
	  else $(call flat_show,$$log,clock) ; fi ; \
	done ; \
	ends=$$( { for log in $(FLAT_DIR)/clock_utilization.log $(CLOCK_LOGS) ; do tail -n 1 $$log ; done ; } \
	        | LC_ALL=C sort -u | tr '\n' '|') ; \
	case "$$ends" in \
	  "CLOCK PASS|clock: utilization reported|") echo "CLOCK PASS" ;; \
	  "CLOCK DEBUG|clock: utilization reported|") echo "CLOCK DEBUG, no verdict on debug inputs" ; exit 1 ;; \
	  *) echo "CLOCK FAIL" ; exit 1 ;; \
	esac
