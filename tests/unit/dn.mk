# Unit tests of dn_cdc and dn_link, in the four-state simulator and in Verilator

UNIT_DN_CDC_FILES := \
  $(UNIT_RTL)/sra_pkg.sv \
  $(UNIT_RTL)/sync_bit.sv \
  $(UNIT_RTL)/dn_cdc.sv \
  tests/unit/dn_cdc_tb.sv

UNIT_DN_LINK_FILES := \
  $(UNIT_RTL)/sra_pkg.sv \
  $(UNIT_RTL)/sync_bit.sv \
  $(UNIT_RTL)/dn_link.sv \
  tests/unit/dn_link_tb.sv

.PHONY: unit-dn-cdc unit-dn-cdc-sim unit-dn-cdc-verilator
.PHONY: unit-dn-link unit-dn-link-sim unit-dn-link-verilator

unit-dn-cdc: unit-dn-cdc-sim unit-dn-cdc-verilator

unit-dn-cdc-sim:
	$(call unit_sim_run,dn_cdc_tb,,$(UNIT_DN_CDC_FILES))

unit-dn-cdc-verilator:
	$(call unit_run,dn_cdc_tb,$(UNIT_DN_CDC_FILES))

unit-dn-link: unit-dn-link-sim unit-dn-link-verilator

unit-dn-link-sim:
	$(call unit_sim_run,dn_link_tb,,$(UNIT_DN_LINK_FILES))

unit-dn-link-verilator:
	$(call unit_run,dn_link_tb,$(UNIT_DN_LINK_FILES))

