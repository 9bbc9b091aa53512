# Layout picture of the routed partition

FLOW_VARIANT ?= base
PICTURE_STREAM_ODB ?= build/flow/results/asap7/fte_stream/$(FLOW_VARIANT)/6_final.odb
PICTURE_STREAM_PNG ?= doc/figures/fte_stream_routed.png
PICTURE_STREAM_WORK = build/picture/fte_stream

.PHONY: picture-stream

# Dump the outlines from the database, then draw them with KLayout
picture-stream:
	@test -e $(PICTURE_STREAM_ODB) || { echo "picture-stream: no $(PICTURE_STREAM_ODB)"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "picture-stream: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(PICTURE_STREAM_WORK)
	PICTURE_ODB=$(PICTURE_STREAM_ODB) PICTURE_TXT=$(PICTURE_STREAM_WORK)/layout.txt \
	  openroad -no_init -no_splash -threads 1 -exit doc/figures/dump_layout.tcl
	$(PYTHON_EXE) doc/figures/layout_picture.py $(PICTURE_STREAM_WORK)/layout.txt $(PICTURE_STREAM_PNG) 1000
