# ====================================================================
# b0_eco.mk : proof report checks of the B0 spare-flop trial
# ====================================================================

# eqcheck leaves out registers that no output shows. With the A1 job,
# a trial flop loaded from the wrong bit passed, also with the RTL
# register named as the netlist names the flop. Mode strict gave exit 2
# (unmatched-registers) on B0, and unreset: as_golden refuses a golden
# of word cells. The flop is therefore compared at the output
# spare_probe, which both designs carry, and a pass must show every
# common output compared.
# $(1) is the proof folder of eco-equivalence.
define b0-eco-probe-compared
grep -q '^ *output spare_probe;' $(1)/in/ref.v
grep -q '^ *output spare_probe;' $(1)/in/$(DESIGN).v
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    golden, candidate = [design["compare_points"] for design in report["designs"]]; \
    comparison = report["comparison"]; \
    outputs = report["counted"]["outputs_compared"]; \
    whole = report["exit_code"] == 0 and comparison["compare_points_compared"] == comparison["compare_points_comparable"] \
        and golden["one_sided"] == candidate["one_sided"] == 0 and outputs == golden["top_outputs"]; \
    print("spare_probe among %d outputs and %d compare points: %s in %.1f s" % (outputs, \
        comparison["compare_points_compared"], report["verdict"], report["resources"]["wall_s"])); \
    sys.exit(0 if whole else "the proof left outputs or compare points unchecked")' $(1)/report.json
endef

# A fault on the trial flop must end as exit 1 with a difference at
# spare_probe, not as no answer or a difference elsewhere.
define b0-eco-probe-unequal
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    points = [difference["golden"] for difference in report["comparison"]["differences"]]; \
    print("%s (exit %d) at %s" % (report["verdict"], report["exit_code"], " ".join(points) or "no point")); \
    sys.exit(0 if report["exit_code"] == 1 and "spare_probe" in points else "no difference at spare_probe")' \
    $(1)/report.json
endef
