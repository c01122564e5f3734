// Failures of the bound reset checks, collected for the testbench's closing line.
package reset_check;

  int    bound = 0;
  int    failures = 0;
  string names[$];
  string messages[$];

  function automatic void register();
    bound++;
  endfunction

  // every failure counts, the first of each check is reported
  function automatic void report(input string name, input string message);
    failures++;
    foreach (names[index])
      if (names[index] == name) return;
    names.push_back(name);
    messages.push_back(message);
  endfunction

endpackage
