# records of the metal change: the picture of the patched area (the viewer's highlight needs its window,
# drawn off screen), the GDS layers that differ from release 1.1's
# top, and the spare cells used by type
METAL_ECO_RECORD := $(BUILD)/emi_scan/metal_eco

doc/images/emi_scan_metal_eco.png: $(FINAL_emi_scan)/6_final.def scripts/patch_image.tcl scripts/mark_image.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(LEVEL_LEFS_emi_scan)" DEF=$< IMAGE=$@ WIDTH=700 \
	  PATCH=$(METAL_ECO_RECORD)/patch.txt MARKS=$(METAL_ECO_RECORD)/patch_marks.txt NETS=$(METAL_ECO_RECORD)/nets.txt \
	  $(OPENROAD) -gui -no_splash -exit scripts/patch_image.tcl > $(METAL_ECO_RECORD)/image.log 2>&1 \
	  || { tail $(METAL_ECO_RECORD)/image.log; exit 1; }
	python3 scripts/mark_image.py $@ $(METAL_ECO_RECORD)/patch_marks.txt --grow 2

$(METAL_ECO_RECORD)/layer_changes.txt: $(call RESULTS,emi_scan)/6_final.gds $(FINAL_emi_scan)/6_final.gds scripts/layer_changes.py
	python3 scripts/layer_changes.py $(call RESULTS,emi_scan)/6_final.gds $(FINAL_emi_scan)/6_final.gds --top emi_scan \
	  --layers $(KIT_PLATFORM)/sg13g2.lyp > $@.new
	mv $@.new $@

$(METAL_ECO_RECORD)/spares_used.txt: $(FINAL_emi_scan)/6_1_fill.odb
	awk '$$3 ~ /^spare_/ { count[$$2]++ } END { for (cell in count) print cell, count[cell] }' $(METAL_ECO_RECORD)/patch.txt \
	  | sort > $@

.PHONY: metal-eco-record
metal-eco-record: $(METAL_ECO_RECORD)/layer_changes.txt $(METAL_ECO_RECORD)/spares_used.txt doc/images/emi_scan_metal_eco.png
	cat $(METAL_ECO_RECORD)/spares_used.txt
	grep -E "CHANGED|^cell|^RESULT" $(METAL_ECO_RECORD)/layer_changes.txt
