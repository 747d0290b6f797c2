MURPHI_BUILD ?= build/murphi

.PHONY: model-murphi
model-murphi:
	bash model/murphi/run.sh $(MURPHI_BUILD)
