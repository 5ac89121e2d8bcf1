PYTHON ?= python3
JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all check sram-libs sram-libs-bad stage-hashes stage-hashes-bad cases model model-test reset-xcheck reset-xcheck-bad vt-share vt-share-bad

all: check

cases:
	$(PYTHON) model/make_cases.py tests/cases

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	bash model/murphi/run.sh

reset-xcheck:
	bash scripts/reset_xcheck.sh

reset-xcheck-bad:
	bash tests/reset_xcheck_fails.sh

vt-share:
	bash scripts/vt_share.sh build/flow/eamt_slice/$(or $(VT_STAGE),6_final).odb
	bash scripts/vt_share.sh build/flow/eamt_top/$(or $(VT_STAGE),6_final).odb

vt-share-bad:
	bash tests/vt_share_fails.sh

check:
	bash scripts/ci_check.sh

# the SRAMs' Liberty for sign-off, without the kit's internal power
SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_256x32.lib fakeram_256x128.lib)

sram-libs:
	$(PYTHON) scripts/sram_libs.py build/sram_libs $(SRAM_LIBS)

sram-libs-bad:
	bash tests/sram_libs_fails.sh

# hashes of every stage's results in build/, to compare two builds
stage-hashes:
	bash scripts/stage_hashes.sh build build/stage_hashes.txt

stage-hashes-bad:
	bash tests/stage_hashes_fails.sh

include flow/flow.mk
include flow/eamt_top/top.mk
include scripts/scan.mk
include scripts/signoff.mk
include flow/eamt_slice/backend.mk
include flow/eamt_top/backend.mk
include eco/eco.mk
