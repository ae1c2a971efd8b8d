#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "verilated.h"
#include "scan_ports.h"

namespace {

struct Chain {
  int index;
  int length;
  uint64_t state;
  std::vector<int> sent;
  long compared = 0;
  long mismatches = 0;
  long first_mismatch = -1;
};

int next_bit(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return static_cast<int>(state >> 63);
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto model = std::make_unique<SCAN_MODEL>(context.get());

  std::vector<Chain> chains;
  int longest = 0;
  for (int k = 0; k < SCAN_CHAINS; ++k) {
    Chain chain;
    chain.index = k;
    chain.length = scan_lengths[k];
    chain.state = 0x9e3779b97f4a7c15ull * static_cast<uint64_t>(k + 1);
    chains.push_back(chain);
    if (chain.length > longest) longest = chain.length;
  }
  const int cycles = longest + SCAN_EXTRA_BITS;

  // Test mode, every reset pin released
  set_static_inputs(*model);
  set_clocks(*model, 0);
  model->eval();

  // Each cycle: new scan input, sample the output, rising then falling edge
  for (int cycle = 0; cycle < cycles; ++cycle) {
    uint64_t inputs = 0;
    for (auto &chain : chains) {
      int bit = next_bit(chain.state);
      chain.sent.push_back(bit);
      inputs |= static_cast<uint64_t>(bit) << chain.index;
    }
    set_scan_in(*model, inputs);
    model->eval();
    uint64_t outputs = get_scan_out(*model);
    for (auto &chain : chains) {
      if (cycle < chain.length) continue;
      int expected = chain.sent[cycle - chain.length];
      int seen = static_cast<int>((outputs >> chain.index) & 1);
      ++chain.compared;
      if (seen != expected) {
        if (chain.first_mismatch < 0) chain.first_mismatch = cycle;
        ++chain.mismatches;
      }
    }
    set_clocks(*model, 1);
    context->timeInc(25);
    model->eval();
    set_clocks(*model, 0);
    context->timeInc(25);
    model->eval();
  }

  int failures = 0;
  for (const auto &chain : chains) {
    bool pass = chain.mismatches == 0 && chain.compared >= SCAN_EXTRA_BITS;
    if (pass) {
      std::printf("chain %d: PASS, length %d, %ld bits compared\n", chain.index, chain.length, chain.compared);
    } else {
      ++failures;
      std::printf("chain %d: FAIL, length %d, %ld of %ld bits wrong, first at shift cycle %ld\n", chain.index,
                  chain.length, chain.mismatches, chain.compared, chain.first_mismatch);
    }
  }
  if (chains.empty()) {
    std::printf("no chain checked: FAIL\n");
    return 1;
  }
  std::printf("scan shift %s: %d of %zu chains failed\n", failures ? "FAIL" : "PASS", failures, chains.size());
  model->final();
  return failures ? 1 : 0;
}
