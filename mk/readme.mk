# ---------------------------------------------------------------------------
# readme.mk
# Small overview picture of the top for the README
# ---------------------------------------------------------------------------
.PHONY: readme-picture

# the placed top of revision A at 0.7 um a pixel
readme-picture: $(BUILD)/top/rev_a/place.odb
	FLOW_LEVEL=top FLOW_REV=a FLOW_THREADS=$(TOOL_THREADS) FLOW_TOP=wbe_top FLOW_BUILD=$(BUILD) \
	FLOW_IN=$(BUILD)/top/rev_a/place.def FLOW_OUT=runs/readme_top.png FLOW_VIEWS=$(BUILD) FLOW_PICTURE_RESOLUTION=0.7 \
	$(call run_picture,flow/picture.tcl,$(BUILD)/top/rev_a/readme_picture.log) || { tail -20 $(BUILD)/top/rev_a/readme_picture.log; exit 1; }
