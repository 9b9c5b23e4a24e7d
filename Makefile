# Homer-ACQ

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include model/model.mk
