# Four copies stamped in a column from the final GDS: make check-column-layout

B ?= build/flow
COLUMN_DRC_THREADS ?= 4
COLUMN_DRC_TIMEOUT ?= 1800

# The check reads the final GDS and the views as they stand and builds nothing.
COLUMN_CHECK = python3 scripts/check_column_layout.py $(B)/9_final.gds --top $(TOP) \
  --lef $(B)/views/$(TOP).lef --pin-order $(B)/views/pin_order.tsv --notes doc/integration.rst \
  --lyt $(KLAYOUT_TECH) --deck $(PLATFORM_DIR)/drc/asap7.lydrc --macro-lefs "$(MACRO_LEFS)" \
  --threads $(COLUMN_DRC_THREADS) --drc-timeout $(COLUMN_DRC_TIMEOUT)

.PHONY: check-column-layout check-column-layout-faults
check-column-layout:
	$(COLUMN_CHECK) --out $(B)/column

# Each fault must fail its own check. These runs leave out the DRC deck and can never pass.
check-column-layout-faults:
	@mkdir -p $(B)/logs
	@for fault in pin_moved stripe_shifted; do \
	  case $$fault in pin_moved) check="abutment pins";; stripe_shifted) check="supply stripes";; esac; \
	  $(COLUMN_CHECK) --out $(B)/column_$$fault --skip-drc --damage $$fault > $(B)/logs/column_fault_$$fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$check:" $(B)/logs/column_fault_$$fault.log; \
	  then echo "fault $$fault: caught ($$check)"; else echo "fault $$fault: not caught (exit $$status)"; exit 1; fi; \
	done

# Flat timing of the four copies from the final netlist and SPEF: make column-timing. It reads
# them as they stand and builds nothing but the kit's Liberty.
COLUMN_TIMING_THREADS ?= 4
COLUMN_TIMING_NETLIST ?= $(B)/9_final.v
COLUMN_TIMING_SPEF ?= $(B)/9_final.spef
COLUMN_TIMING_LIBS = $(sort $(SS_LIBS) $(FF_LIBS) $(SS_DRIVER_LIB) $(FF_DRIVER_LIB))
COLUMN_TIMING = /usr/bin/time -v sta -no_init -no_splash -threads $(COLUMN_TIMING_THREADS) -exit flow/column_timing.tcl

# One session for each corner and mode: with several corners loaded, latencies mix.
.PHONY: column-timing check-column-timing-faults
column-timing: | $(COLUMN_TIMING_LIBS)
	@mkdir -p $(B)/reports $(B)/logs
	@rm -f $(B)/reports/column_timing_*
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  log=$(B)/logs/column_timing_$${corner}_$$mode.log; \
	  COLUMN_CORNER=$$corner COLUMN_MODE=$$mode COLUMN_NETLIST=$(COLUMN_TIMING_NETLIST) COLUMN_SPEF=$(COLUMN_TIMING_SPEF) \
	    COLUMN_OUT=$(B)/column_timing/$${corner}_$$mode COLUMN_REPORTS=$(B)/reports/column_timing_$${corner}_$$mode \
	    $(COLUMN_TIMING) > $$log 2>&1 || status=1; \
	  grep -q "^column timing: passed" $$log || status=1; \
	  echo "$$corner $$mode:"; grep -E "^(CHECK FAIL|column timing:|abutment|parasitics)|Elapsed|Maximum resident" $$log; \
	done; done; \
	{ printf "%-4s %-6s %-17s %-12s %9s %9s\n" corner mode paths place "setup ps" "hold ps"; \
	  cat $(foreach session,ss_func ff_func ss_shift ff_shift,$(B)/reports/column_timing_$(session)_slacks.txt); \
	} > $(B)/reports/column_timing_summary.txt; \
	cat $(B)/reports/column_timing_summary.txt; exit $$status

# Each fault must fail for its own reason: the SPEF missing, one pair of the middle abutment left
# open, the two halves of each joined net read apart, and a chip tree with 400 ps of skew between
# copies (at SS in functional mode).
check-column-timing-faults: | $(COLUMN_TIMING_LIBS)
	@mkdir -p $(B)/logs
	@for fault in missing_spef unjoined unlinked skew; do \
	  spef=$(COLUMN_TIMING_SPEF); \
	  case $$fault in \
	    missing_spef) spef=$(B)/column_timing_faults/absent.spef; reason="input missing: $$spef";; \
	    unjoined) reason="abutment of copy 1 and copy 2 joins 93 pairs";; \
	    unlinked) reason="0 unannotated drivers with loads and [1-9][0-9]* partially annotated drivers";; \
	    skew) reason="negative setup slack for results chain, copy 0 to 1";; \
	  esac; \
	  log=$(B)/logs/column_timing_fault_$$fault.log; \
	  COLUMN_CORNER=ss COLUMN_MODE=func COLUMN_NETLIST=$(COLUMN_TIMING_NETLIST) COLUMN_SPEF=$$spef COLUMN_FAULT=$$fault \
	    COLUMN_OUT=$(B)/column_timing_faults/$$fault COLUMN_REPORTS=$(B)/column_timing_faults/$$fault/column_timing \
	    $(COLUMN_TIMING) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^CHECK FAIL: $$reason" $$log; \
	  then echo "fault $$fault: caught ($$reason)"; else echo "fault $$fault: not caught (exit $$status)"; exit 1; fi; \
	done
