# release 1.1: the link disable change as an ECO on the release 1.0 layout. rtl/ and tb/ stay as
# released, the patches here are applied to a copy in $(ECO_SRC), and the copy is synthesized for
# the equivalence checks and the ECO's own sign-off.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv) model/vse_model.sv

.PHONY: eco_src

eco_src: $(ECO_SRC)/patched.stamp

# the copy is made again when a patch or a released source changes content
$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model
	cp -r rtl tb $(ECO_SRC)/
	cp model/vse_model.sv $(ECO_SRC)/model/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p0 --no-backup-if-mismatch -s < $$patch || exit 1; done
	ln -s $(CURDIR)/constraints $(CURDIR)/views $(ECO_SRC)/
	sha1sum $(ECO_PATCHES) $(ECO_SOURCES) > $@
