# Wire RC of the flow, fitted to sign-off's extraction of both levels' routed layouts

.PHONY: rc-fit
rc-fit:
	python3 scripts/fit_layer_rc.py \
	  --level jrx_link $(BUILD)/signoff/jrx_link/layout/final.def $(BUILD)/signoff/jrx_link/parasitics/slow_1p08V_125C.spef \
	  --level jrx $(BUILD)/signoff/jrx/layout/final.def $(BUILD)/signoff/jrx/parasitics/slow_1p08V_125C.spef \
	  --tcl flow/common/parasitics.tcl
