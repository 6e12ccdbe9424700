# Paihia-PEC layout pictures of the ECO revisions

# The ECO's new cells (named eco1_*) are highlighted on the final layout of each revision.
# The picture is drawn by the layout tool's viewer, off screen, from the final DEF.
.PHONY: eco1-pictures

$(ECO1_OUT)/%/final/$(TOP).png: $(ECO1_OUT)/%/final/$(TOP).odb flow/picture.tcl
	@echo "layout: picture of ECO 1 on $*"
	PICTURE_DEF=$(ECO1_OUT)/$*/final/$(TOP).def PICTURE_PNG=$@ PICTURE_HIGHLIGHT='eco1_*' QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui flow/picture.tcl > $(ECO1_OUT)/$*/final/picture.log 2>&1 \
	    || { tail -20 $(ECO1_OUT)/$*/final/picture.log; exit 1; }
	grep "picture: highlighted" $(ECO1_OUT)/$*/final/picture.log
	ls -l $@

eco1-pictures: $(foreach rev,$(ECO1_REVISIONS),$(ECO1_OUT)/$(rev)/final/$(TOP).png)
