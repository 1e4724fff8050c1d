# ECO of release 1.1 on the routed top of release 1.0
# The RTL and bench of 1.0 stay as they are. The ECO's patches apply to a copy under build/, which is
# written again whenever the content of the sources or the patches changes.

ECO := eco1
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD)/hix_top_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

.PHONY: eco-src
eco-src: $(ECO_SRC)/sources.sha256

$(ECO_BUILD)/sources.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(RTL) rtl/*.f $$(find tb -type f | sort) $(ECO_PATCHES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SRC)/sources.sha256: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(addprefix $(ROOT)/,$(ECO_PATCHES)); do \
	  test -s $$patch || continue; patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@
