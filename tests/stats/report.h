#pragma once

#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

class Report {
 public:
  void line(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%s\n", text);
    std::fflush(stdout);
    lines_.push_back(text);
  }

  bool check(bool ok, const std::string& what) {
    line("%s %s", ok ? "PASS" : "FAIL", what.c_str());
    (ok ? passed_ : failed_)++;
    return ok;
  }

  // |value - expected| <= limit * sigma, reported with z
  bool check_z(const std::string& what, double value, double expected, double sigma, double limit) {
    double z = sigma > 0 ? (value - expected) / sigma : (value == expected ? 0 : INFINITY);
    char text[400];
    std::snprintf(text, sizeof text, "%s: %.6g vs %.6g, sigma %.4g, z %+.2f (limit %.1f)", what.c_str(), value,
                  expected, sigma, z, limit);
    return check(std::fabs(z) <= limit, text);
  }

  int passed() const { return passed_; }
  int failed() const { return failed_; }

  int finish(const std::string& summary) {
    line("%d passed, %d failed", passed_, failed_);
    if (!summary.empty()) {
      std::ofstream out(summary);
      for (const std::string& text : lines_) out << text << '\n';
      if (!out) {
        std::printf("cannot write %s\n", summary.c_str());
        return 1;
      }
    }
    return failed_ == 0 && passed_ > 0 ? 0 : 1;
  }

 private:
  std::vector<std::string> lines_;
  int passed_ = 0;
  int failed_ = 0;
};
