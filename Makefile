# Antioquia-JRX: build, check and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help
PROJECT := $(CURDIR)
BUILD := build
THREADS ?= 4

.PHONY: help
help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make bench       testbench at both levels"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"
	@echo "make top-tree     top clock tree from the placed database, tap arrivals and skew at both corners"
	@echo "make handoff     hand-off views of both levels, with their manifest, in build/handoff"

-include mk/*.mk

# testbench and sources
.PHONY: bench
bench:
	signoff run signoff/jrx_link.toml --only lock,design,bench --out $(BUILD)/signoff/jrx_link.bench
	signoff run signoff/jrx.toml --only lock,design,bench --out $(BUILD)/signoff/jrx.bench
