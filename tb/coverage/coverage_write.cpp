// Writes each model's coverage as it is finished
#include "Vtb_top.h"
#include <verilated.h>
#include <verilated_cov.h>

#include <cstdio>
#include <cstdlib>
#include <string>
#include <unistd.h>

// The bench makes a fresh context for every test and destroys it with the
// model, so the counts are written from Vtb_top::final(), the last call the
// bench makes while the model is alive. The linker routes that call here
// (-Wl,--wrap), which leaves the bench sources untouched.
extern "C" void __real__ZN7Vtb_top5finalEv(Vtb_top* top);
extern "C" void __real__ZN16VerilatedContext8assertOnEb(VerilatedContext* context, bool on);

// The bench turns assertions on once the power-up reset has reached every
// unit. Counts from before then come from flops at random start values, so
// they are cleared there unless COVERAGE_FROM=start asks for them.
extern "C" void __wrap__ZN16VerilatedContext8assertOnEb(VerilatedContext* context, bool on) {
  __real__ZN16VerilatedContext8assertOnEb(context, on);
  const char* from = std::getenv("COVERAGE_FROM");
  if (on && !(from && std::string(from) == "start")) context->coveragep()->zero();
}

extern "C" void __wrap__ZN7Vtb_top5finalEv(Vtb_top* top) {
  static int models = 0;
  __real__ZN7Vtb_top5finalEv(top);
  const char* folder = std::getenv("COVERAGE_DIR");
  if (!folder || !*folder) {
    std::fprintf(stderr, "COVERAGE_DIR is not set, coverage of this test is lost\n");
    std::exit(3);
  }
  char name[64];
  std::snprintf(name, sizeof name, "/%d-%03d.dat", static_cast<int>(getpid()), models++);
  top->contextp()->coveragep()->write(std::string(folder) + name);
}
