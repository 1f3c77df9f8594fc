# ============================================================================
# views.mk : supply sensor views, abstract and checks
# ============================================================================

PYTHON_EXE    ?= python3
VIEWS_BUILD   ?= $(BUILD)/views

SENSOR_LEF    := views/supply_sensor.lef
SENSOR_LIBS   := $(foreach corner,ss tt ff,views/supply_sensor_$(corner).lib)
SENSOR_GDS    := $(VIEWS_BUILD)/supply_sensor.gds

.PHONY: sensor-lef sensor-gds check-sensor-views read-sensor-views lint-views views-checks

# ----------------------------------------------------------------------------
# LEF and GDS abstract
# ----------------------------------------------------------------------------

# The LEF is committed. Change the script and run this target to rewrite it.
sensor-lef:
	$(PYTHON_EXE) scripts/supply_sensor_lef.py --out $(SENSOR_LEF)

KLAYOUT_TECH  ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

sensor-gds: $(SENSOR_GDS)

$(SENSOR_GDS): $(SENSOR_LEF) scripts/supply_sensor_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/supply_sensor_gds.py --lef $(SENSOR_LEF) --lyt $(KLAYOUT_TECH) --out $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-sensor-views: $(SENSOR_GDS)
	$(PYTHON_EXE) scripts/supply_sensor_lef.py --out $(VIEWS_BUILD)/supply_sensor.lef
	cmp $(VIEWS_BUILD)/supply_sensor.lef $(SENSOR_LEF)
	$(PYTHON_EXE) scripts/check_sensor_views.py --views views --gds $(SENSOR_GDS)

# A warning from either reader fails the target, as does a missing cell.
OPENROAD      ?= openroad

read-sensor-views: $(SENSOR_LEF) $(SENSOR_LIBS)
	@mkdir -p $(VIEWS_BUILD)
	SENSOR_VIEWS=views $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/read_sensor_views.tcl \
	  > $(VIEWS_BUILD)/read_sensor_views.log 2>&1
	@! grep -E "WARNING|ERROR" $(VIEWS_BUILD)/read_sensor_views.log
	@grep "^supply_sensor:" $(VIEWS_BUILD)/read_sensor_views.log

# The sensor model needs the stimulus package of the testbench.
VERILATOR     ?= verilator

lint-views: views/supply_sensor.sv views/fakeram7_64x256.sv tb/sensor_stimulus_pkg.sv
	$(VERILATOR) --lint-only -Wall tb/sensor_stimulus_pkg.sv views/supply_sensor.sv --top-module supply_sensor
	$(VERILATOR) --lint-only -Wall views/fakeram7_64x256.sv --top-module fakeram7_64x256

views-checks: check-sensor-views read-sensor-views lint-views
