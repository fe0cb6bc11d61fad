# ============================================================================
# Makefile  Fabric reference model and buffer study
# ============================================================================

ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/refmodel
PROGRAM  := $(BUILD)/fabmodel
CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -pthread
SOURCES  := fabric_model.cpp scenarios.cpp study.cpp check.cpp main.cpp
HEADERS  := fabric_model.hpp scenarios.hpp commands.hpp
THREADS  ?= 4

.PHONY: build r1 check clean

build: $(PROGRAM)

$(PROGRAM): $(SOURCES) $(HEADERS)
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES)

r1: $(PROGRAM)
	cd $(ROOT) && $(PROGRAM) study --threads $(THREADS) --out $(BUILD)/r1

check: $(PROGRAM)
	$(PROGRAM) check

clean:
	rm -rf $(BUILD)
