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
