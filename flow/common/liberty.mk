# STANDARD-CELL LIBERTY
# LIBERTY_REVISION chooses the standard-cell Liberty that every step of a
# level reads: 0.1.3, the flow platform's, which sign-off reads too, or 0.1.4,
# the kit's own. The SRAM's Liberty is one file under both. A level's
# timing views made under 0.1.4 carry the suffix _lib014. Each level
# defines level_libs (corner, view suffix), its macros' views.
LIBERTY_REVISION ?= 0.1.3
STDCELL_LIBERTY_0.1.3 = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STDCELL_LIBERTY_0.1.4 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ifeq ($(STDCELL_LIBERTY_$(LIBERTY_REVISION)),)
$(error LIBERTY_REVISION must be 0.1.3 or 0.1.4, not "$(LIBERTY_REVISION)")
endif
export LIBERTY_REVISION
VIEW_SUFFIX_0.1.3 =
VIEW_SUFFIX_0.1.4 = _lib014
export VIEW_SUFFIX = $(VIEW_SUFFIX_$(LIBERTY_REVISION))

SLOW_CORNER = slow_1p08V_125C
FAST_CORNER = fast_1p32V_m40C
TYP_CORNER = typ_1p20V_25C
stdcell_lib = $(STDCELL_LIBERTY_$(1))/sg13g2_stdcell_$($(2)_CORNER).lib

export ADDITIONAL_LIBS = $(call level_libs,TYP,$(VIEW_SUFFIX))
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(call level_libs,SLOW,$(VIEW_SUFFIX))
export ADDITIONAL_FAST_LIBS = $(call level_libs,FAST,$(VIEW_SUFFIX))
export SLOW_LIB_FILES = $(call stdcell_lib,$(LIBERTY_REVISION),SLOW) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(call stdcell_lib,$(LIBERTY_REVISION),FAST) $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(call stdcell_lib,$(LIBERTY_REVISION),TYP) $(ADDITIONAL_TYP_LIBS)

# ECO SCENES
# The top's timing ECO repairs against both revisions' slow and fast corners
# (flow/flow.mk, ECO_SCENES), the other revision's as scenes of their own.
export SLOW_LIB013_LIB_FILES = $(call stdcell_lib,0.1.3,SLOW) $(call level_libs,SLOW,$(VIEW_SUFFIX_0.1.3))
export FAST_LIB013_LIB_FILES = $(call stdcell_lib,0.1.3,FAST) $(call level_libs,FAST,$(VIEW_SUFFIX_0.1.3))
export SLOW_LIB014_LIB_FILES = $(call stdcell_lib,0.1.4,SLOW) $(call level_libs,SLOW,$(VIEW_SUFFIX_0.1.4))
export FAST_LIB014_LIB_FILES = $(call stdcell_lib,0.1.4,FAST) $(call level_libs,FAST,$(VIEW_SUFFIX_0.1.4))

# REPAIR CORNERS
# A level's flow from placement to global route may also repair against the
# other revision's slow corner, a corner of its own beside the chosen
# revision's slow and fast ones (REPAIR_CORNERS), so that its margin under
# both revisions is built before routing.
REPAIR_CORNERS_0.1.3 = slow fast slow_lib014
REPAIR_CORNERS_0.1.4 = slow fast slow_lib013
REPAIR_CORNERS = $(REPAIR_CORNERS_$(LIBERTY_REVISION))
