# Checks of the netlists and the RTL: equivalence with eqcheck, simulation with poppy

EQUIVALENCE ?= eqcheck
SIMULATOR ?= poppy
EQUIVALENCE_WALL_S ?= 1800

# prove_equivalence: top, netlist, RTL, libraries, black boxes, clocks,
# synthesis stages, work folder, resets (port=level ..), reset cycles, units
# Each unit is proved on its own, and then the top with its units as black
# boxes. A part gets the clocks and resets among its inputs, scan_en held at
# 0, and its scan outputs taken off the reference (--remove-port) and off its
# copy of the netlist, so the chains stitched after synthesis stay outside
# the proof. The checker refuses a path through a symbolic link and inputs in
# its own folder, so it runs in the real folder of the part with its inputs
# in in/. The synthesis stages guide the proof of the level's top alone.
# Where the reference findings name an x, the part is proved with golden_x:
# dont_care, which the verdict line names.
define prove_equivalence
@rm -rf $(8) && mkdir -p $(8)
@test -f '$(2)' || { echo "equivalence of $(1): FAIL, no netlist '$(2)'"; false; }
@test -d '$(7)' || { echo "equivalence of $(1): FAIL, no synthesis stages in $(7)"; false; }
@echo "equivalence of $(1): $(2) against the RTL$(if $(11), unit by unit)"
@failed=""; missing=""; \
for part in $(11) $(1); do \
  work=$(8)/$$part; mkdir -p $$work/in; \
  if [ "$$part" = "$(1)" ] && [ -n "$$missing" ]; then \
    echo "equivalence of $$part: not run, the netlist keeps no module$$missing"; failed="$$failed $$part"; continue; fi; \
  if ! python3 tests/equiv/netlist_part.py $(2) $$work/in/netlist.v --module $$part \
      --drop-output scan_out > $$work/ports.txt; then \
    echo "equivalence of $$part: FAIL, not in the netlist"; failed="$$failed $$part"; missing="$$missing $$part"; continue; fi; \
  inputs=" $$(sed -n 's/^inputs: //p' $$work/ports.txt) "; \
  remove=$$(sed -n 's/^dropped: */ /p' $$work/ports.txt | sed 's/ \([^ ]\)/ --remove-port \1/g'); \
  boxes="$(5)"; if [ "$$part" = "$(1)" ]; then boxes="$$boxes $(11)"; fi; \
  if ! $(SYNTHESIS) ref --top $$part $(addprefix --lib ,$(4)) $$(for box in $$boxes; do echo --blackbox $$box; done) \
      $$remove --threads $(THREADS) --findings $$work/in/reference.findings -o $$work/in/reference.v \
      $(3) > $$work/reference.log 2>&1; then \
    tail -5 $$work/reference.log; echo "equivalence of $$part: FAIL, no reference"; failed="$$failed $$part"; continue; fi; \
  if [ "$$part" = "$(1)" ]; then cp -r $(7) $$work/in/stages; fi; \
  clocks=""; for clock in $(6); do \
    case "$$inputs" in *" $$clock "*) clocks="$$clocks, '$$clock'";; esac; done; \
  resets=""; for reset in $(9); do \
    case "$$inputs" in *" $${reset%=*} "*) resets="$$resets, $${reset%=*}: $${reset#*=}";; esac; done; \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$$part'"; \
    echo "verilog_design2_top: '$$part'"; \
    echo "liberty_files: [$$(for library in $(4); do printf "'%s', " "$$(realpath -m $$library)"; done | sed 's/, $$//')]"; \
    echo "mode: replace"; \
    if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $$work/in/reference.findings; then \
      echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
    echo "coarse_cells: true"; \
    echo "clock: [$${clocks#, }]"; \
    case "$$clocks" in *,*,*) echo "control_rule: off";; esac; \
    if [ -n "$$resets" ]; then echo "reset: {$${resets#, }}"; echo "reset_cycles: $(10)"; fi; \
    case "$$inputs" in *" scan_en "*) echo "constants: {scan_en: 0}";; esac; \
    if [ "$$part" = "$(1)" ]; then echo "hints: ['in/stages']"; fi; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
    echo "report_json: 'report.json'"; \
  } > $$work/job.yaml; \
  status=0; (cd "$$(realpath $$work)" && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1) || status=$$?; \
  grep -h 'Verdict' $$work/equivalence.log | sed 's/^.*\] Verdict: //' || true; \
  if [ $$status -eq 0 ]; then $(if $(11),echo "equivalence of $$part: PASS",true); \
  else tail -12 $$work/equivalence.log | grep -v Verdict || true; \
    echo "equivalence of $$part: FAIL (exit $$status, log $$work/equivalence.log)"; failed="$$failed $$part"; fi; \
done; \
if [ -z "$$failed" ]; then echo "equivalence of $(1): PASS"; \
else echo "equivalence of $(1): FAIL ($${failed# })"; false; fi
endef

# prove_layout: top, stitched netlist, synthesized netlist, libraries,
# clocks, work folder
# The layout flattens the units of the synthesized netlist but keeps the
# names of its registers, and eqcheck reads the layout's unit/name as the
# unit.name of the hierarchy, so the two are compared register by register.
# The scan outputs come off both, and scan_en is held at 0, as in the proof
# against the RTL.
define prove_layout
@rm -rf $(6) && mkdir -p $(6)/in
@for netlist in '$(2)' '$(3)'; do test -f "$$netlist" \
  || { echo "equivalence of $(1) layout: FAIL, no netlist '$$netlist'"; false; }; done
@echo "equivalence of $(1): $(2) against $(3)"
@python3 tests/equiv/netlist_part.py $(3) $(6)/in/reference.v --module $(1) --drop-output scan_out \
  --rest $(6)/in/units.v > $(6)/reference_ports.txt
@python3 tests/equiv/netlist_part.py $(2) $(6)/in/netlist.v --module $(1) --drop-output scan_out > $(6)/ports.txt
@inputs=" $$(sed -n 's/^inputs: //p' $(6)/ports.txt) "; \
clocks=""; for clock in $(5); do \
  case "$$inputs" in *" $$clock "*) clocks="$$clocks, '$$clock'";; esac; done; \
{ echo "input_paths:"; \
  if [ -s $(6)/in/units.v ]; then echo "  - ['in/reference.v', 'in/units.v']"; \
  else echo "  - ['in/reference.v']"; fi; \
  echo "  - ['in/netlist.v']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$$(for library in $(4); do printf "'%s', " "$$(realpath -m $$library)"; done | sed 's/, $$//')]"; \
  echo "registers: paired"; \
  echo "clock: [$${clocks#, }]"; \
  case "$$clocks" in *,*,*) echo "control_rule: off";; esac; \
  case "$$inputs" in *" scan_en "*) echo "constants: {scan_en: 0}";; esac; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
  echo "report_json: 'report.json'"; \
} > $(6)/job.yaml
@status=0; (cd "$$(realpath $(6))" && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1) || status=$$?; \
grep -h 'Verdict' $(6)/equivalence.log | sed 's/^.*\] Verdict: //' || true; \
if [ $$status -eq 0 ]; then echo "equivalence of $(1) layout: PASS"; \
else tail -12 $(6)/equivalence.log | grep -v Verdict || true; \
  echo "equivalence of $(1) layout: FAIL (exit $$status, log $(6)/equivalence.log)"; false; fi
endef

# run_bench: name of the check, testbench top, options and files, log
# The simulator runs in four states, and a bench passes only with a zero exit
# and its own PASS line.
define run_bench
@mkdir -p $(dir $(4))
@status=0; $(SIMULATOR) sim --threads $(THREADS) --top $(2) $(3) > $(4) 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && grep -q ' PASS' $(4); then grep -h ' PASS' $(4); echo "$(1): PASS"; \
  else tail -25 $(4); echo "$(1): FAIL (exit $$status, log $(4))"; false; fi
endef
