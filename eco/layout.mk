# METAL-ONLY FIX OF THE CUT FRAME

ECO_START := $(BUILD)/eco/start
ECO_RESULT := $(BUILD)/eco/metal_eco
ECO_FIX := eco/cut_frame.tcl
ECO_LAYERS := M1-M3

.PHONY: eco-layout

# Fix on a copy of the hand-off layout
eco-layout:
	@for f in $(BUILD)/backend/final/eis_top.odb $(BUILD)/backend/final/eis_top.def $(BUILD)/backend/final/eis_top.gds; do \
	  test -f $$f || { echo "eco-layout: missing $$f (make final)"; exit 1; }; done
	rm -rf $(ECO_START) && mkdir -p $(ECO_START)
	cp $(BUILD)/backend/final/eis_top.odb $(BUILD)/backend/final/eis_top.def $(BUILD)/backend/final/eis_top.gds $(ECO_START)/
	$(MAKE) metal-eco METAL_ECO_IN=$(ECO_START)/eis_top METAL_ECO_FIX=$(ECO_FIX) METAL_ECO_OUT=$(ECO_RESULT) \
	  METAL_ECO_LAYERS=$(ECO_LAYERS)
	@grep "^eis: cut_frame" $(ECO_RESULT)/edit.log
