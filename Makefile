# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 4

.PHONY: all test model sim synth place signoff clean

all: test

include tools/tools.mk
-include mk/*.mk

clean:
	rm -rf $(BUILD)/*
