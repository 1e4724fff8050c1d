// Scan shift of every chain at once, as a tester drives it
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan_shift_top.h"
#include "verilated.h"

namespace {

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed ? seed : 0x9E3779B97F4A7C15ULL) {}
  uint32_t next() {
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return static_cast<uint32_t>((state * 0x2545F4914F6CDD1DULL) >> 32);
  }
};

constexpr int kChainWords = (CHAINS + 31) / 32;

// Verilator makes a port of more than 64 bits an array of 32-bit words.
template <int Bits, typename Port>
void write_word(Port& port, int index, uint32_t value) {
  if constexpr (Bits > 64) {
    port[index] = value;
  } else {
    port = (static_cast<uint64_t>(port) & ~(0xFFFFFFFFULL << (32 * index))) |
           (static_cast<uint64_t>(value) << (32 * index));
  }
}

template <int Bits, typename Port>
uint32_t read_word(const Port& port, int index) {
  if constexpr (Bits > 64) {
    return port[index];
  } else {
    return static_cast<uint32_t>(static_cast<uint64_t>(port) >> (32 * index));
  }
}

uint32_t word_mask(int index, int bits) {
  int left = bits - 32 * index;
  return left >= 32 ? 0xFFFFFFFFu : ((1u << left) - 1u);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 5) {
    std::fprintf(stderr, "usage: %s FLUSH_CYCLES PATTERN_CYCLES SEED TRACE [+verilator+...]\n", argv[0]);
    return 2;
  }
  const long flush = std::atol(argv[1]);
  const long pattern = std::atol(argv[2]);
  Random chain_bits(std::strtoull(argv[3], nullptr, 0));
  Random noise_bits(std::strtoull(argv[3], nullptr, 0) ^ 0x5DEECE66DULL);
  FILE* trace = std::fopen(argv[4], "w");
  if (!trace) {
    std::perror(argv[4]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vscan_shift_top>(context.get());

  // shift mode
  top->clk = 0;
  top->hclk = 0;
  top->rst_n = 1;
  top->hresetn = 1;
  top->scan_en = 1;
  top->bist_mode = 0;
  for (int word = 0; word < kChainWords; ++word) {
    write_word<CHAINS>(top->scan_in, word, 0);
  }
  top->eval();

  // Functional inputs carry noise, because a scan flop that still listens to its D pin must show.
  for (long cycle = 0; cycle < flush + pattern; ++cycle) {
    uint32_t in[kChainWords];
    uint32_t out[kChainWords];
    for (int word = 0; word < kChainWords; ++word) {
      in[word] = cycle < flush ? 0 : chain_bits.next() & word_mask(word, CHAINS);
      write_word<CHAINS>(top->scan_in, word, in[word]);
    }
    for (int word = 0; word < (NOISE_BITS + 31) / 32; ++word) {
      write_word<NOISE_BITS>(top->functional, word, noise_bits.next() & word_mask(word, NOISE_BITS));
    }
    top->eval();

    // strobe before the edge
    for (int word = 0; word < kChainWords; ++word) {
      out[word] = read_word<CHAINS>(top->scan_out, word) & word_mask(word, CHAINS);
    }
    std::fprintf(trace, "%ld", cycle);
    for (int word = kChainWords - 1; word >= 0; --word) {
      std::fprintf(trace, " %08x", in[word]);
    }
    for (int word = kChainWords - 1; word >= 0; --word) {
      std::fprintf(trace, " %08x", out[word]);
    }
    std::fputc('\n', trace);

    top->clk = 1;
    top->hclk = 1;
    top->eval();
    context->timeInc(1);
    top->clk = 0;
    top->hclk = 0;
    top->eval();
    context->timeInc(1);
  }

  top->final();
  std::fclose(trace);
  std::printf("shifted %ld cycles\n", flush + pattern);
  return 0;
}
