# The table is fitted to the extraction of a routed run and committed as flow/rc_table.tcl. The
# correlation compares estimated and extracted delay on the 2,000 worst setup paths at global route.
RC_OUT ?= build/rc
RC_TABLE ?= flow/rc_table.tcl
RC_RUN ?= unnamed
RC_ARGS = FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(OWN_THREADS) scripts/own/openroad_args.sh

.PHONY: rc-fit rc-correlation rc-selftest

rc-fit:
	@mkdir -p $(RC_OUT)
	openroad -python -no_splash -exit scripts/rc/net_lengths.py $(FLOW)/final/hmt_final.odb $(RC_OUT)/lengths.csv
	python3 scripts/rc/fit_rc.py $(RC_OUT)/lengths.csv $(FLOW)/final/hmt_final.spef $(RC_TABLE) --run $(RC_RUN)

rc-correlation:
	@mkdir -p $(RC_OUT)
	$(RC_ARGS) scripts/rc/paths.tcl estimate $(FLOW)/grt/hmt_grt.odb $(RC_TABLE) 2000 $(RC_OUT)/estimated.csv
	$(RC_ARGS) scripts/rc/paths.tcl extracted $(FLOW)/final/hmt_final.odb $(FLOW)/final/hmt_final.spef \
	  $(RC_OUT)/estimated.csv $(RC_OUT)/extracted.csv
	python3 scripts/rc/correlate.py $(RC_OUT)/estimated.csv $(RC_OUT)/extracted.csv

# Estimates 10% high on every path must fail the bounds.
rc-selftest:
	python3 -c 'import csv, sys; rows = list(csv.DictReader(open(sys.argv[1]))); \
	  writer = csv.DictWriter(open(sys.argv[2], "w"), rows[0].keys()); writer.writeheader(); \
	  [writer.writerow(dict(row, delay_ps=float(row["delay_ps"]) * 1.1)) for row in rows]' \
	  $(RC_OUT)/estimated.csv $(RC_OUT)/estimated_high.csv
	! python3 scripts/rc/correlate.py $(RC_OUT)/estimated_high.csv $(RC_OUT)/extracted.csv
