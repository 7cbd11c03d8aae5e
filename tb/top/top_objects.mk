# Object options of the top-level simulator

# Compile the long test-flow coroutines of the testbench at -Og. gcc -O2 spends about eight
# minutes on the longest one, which holds every directed test, against one minute at -Og, and the
# tests run no slower. A file that also holds design evaluation keeps -O2. These objects read the
# plain header, because the precompiled one is built with the -O2 options.
TOP_FLOW_SOURCES := $(shell awk '/^[A-Za-z].*___(act|nba|ico)_/ { design[FILENAME] = 1 } \
  /^VlCoroutine [A-Za-z0-9_]*___eval_initial__/ { start = FNR } \
  start && /^}/ { if (FNR - start > 5000) long[FILENAME] = 1; start = 0 } \
  END { for (file in long) if (!(file in design)) print file }' $(VM_PREFIX)*.cpp)
TOP_FLOW_OBJECTS := $(TOP_FLOW_SOURCES:.cpp=.o)

$(TOP_FLOW_OBJECTS): override OPT_FAST = -Og
$(TOP_FLOW_OBJECTS): override VK_PCH_I_FAST = $(CFG_CXXFLAGS_PCH_I) $(VM_PREFIX)__pch.h
