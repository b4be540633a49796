.PHONY: picture

# layout picture for the README, drawn from the final routed database
picture: $(FLOW_STAMPS)/final.$(FINAL_KEY)
	mkdir -p build/picture
	echo "read_db $(FLOW_RESULTS)/6_final.odb; write_def build/picture/final.def" > build/picture/write_def.tcl
	openroad -no_init -exit -threads 1 build/picture/write_def.tcl > build/picture/write_def.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd layout=build/picture/final.def -rd image=doc/layout.png
