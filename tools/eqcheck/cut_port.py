"""Cut an output port off a flat netlist, leaving its driver as a wire."""
import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    text = open(source).read()
    cut = port + "_cut"
    name = re.compile(r"(?<![\w$\\])" + re.escape(port) + r"(?![\w$])")
    head, body = text.split(";", 1)
    head = re.sub(r",\s*" + re.escape(port) + r"(?=[,)\s])", "", head)
    head = re.sub(re.escape(port) + r"\s*,\s*", "", head)
    body, declared = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;",
                             lambda match: "wire " + (match.group(1) or "") + cut + ";", body)
    if not declared:
        sys.exit(f"cut_port: no output {port} in {source}")
    body = name.sub(cut, body)
    open(target, "w").write(head + ";" + body)
    print(f"cut_port: {port} cut from {source}")


if __name__ == "__main__":
    main()
