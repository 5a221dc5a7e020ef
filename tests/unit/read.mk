# Unit test of read_table with rx_decode and credit_ctl, in the four-state simulator and in Verilator

UNIT_READ_TABLE_FILES := \
  $(UNIT_RTL)/sra_pkg.sv \
  $(UNIT_RTL)/rx_decode.sv \
  $(UNIT_RTL)/credit_ctl.sv \
  $(UNIT_RTL)/read_table.sv \
  tests/unit/read_table_tb.sv

.PHONY: unit-read-table unit-read-table-sim unit-read-table-verilator

unit-read-table: unit-read-table-sim unit-read-table-verilator

unit-read-table-sim:
	$(call unit_sim_run,read_table_tb,,$(UNIT_READ_TABLE_FILES))

unit-read-table-verilator:
	$(call unit_run,read_table_tb,$(UNIT_READ_TABLE_FILES))
