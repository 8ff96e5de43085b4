# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 4

.PHONY: all test clean

all: test

test: ci

include tools/tools.mk
-include mk/*.mk

clean:
	rm -rf $(BUILD)/*
